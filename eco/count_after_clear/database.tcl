source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow settings.tcl]

# Database of the spliced A1 layout, which the base's finish stage reads
read_libraries
read_def $build_dir/6_eco.def
write_db $build_dir/6_eco.odb
