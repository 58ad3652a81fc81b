source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow settings.tcl]

# Database of the spliced A1 layout, which the base's finish stage reads. The routing rules are
# checked here on the spliced wiring as it will be handed on, and any marker stops the build.
read_libraries
read_def $build_dir/6_eco.def
set report_dir $build_dir/reports
file mkdir $report_dir
drt::check_drc -output_file $report_dir/fix_drc.rpt
set report [open $report_dir/fix_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $report]]
close $report
puts "database: $markers routing rule markers on the spliced layout"
if {$markers > 0} {
  error "database: the spliced layout breaks the routing rules, see $report_dir/fix_drc.rpt"
}
write_db $build_dir/6_eco.odb
