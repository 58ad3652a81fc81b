source [file join [file dirname [info script]] settings.tcl]

# Views of a routed level for the level above or the chip: one LEF, and a timing model for each
# corner written in a session of its own, since with several corners loaded the fast model takes
# the slow clock-to-output. The lane's views go beside it, where the top reads them; ABSTRACT_DIR
# sends them elsewhere (the top's go to the hand-off).
set abstract_corners {slow typ fast}
set abstract_dir $build_dir/abstract
if {[info exists ::env(ABSTRACT_DIR)]} {
  set abstract_dir $::env(ABSTRACT_DIR)
}
file mkdir $abstract_dir

# Constraints for the models, without the driving cells, which name the slow library
set model_sdc $abstract_dir/model.sdc
if {![info exists ::env(ABSTRACT_CORNER)]} {
  set source [open $func_sdc]
  set target [open $model_sdc w]
  foreach line [split [read $source] "\n"] {
    if {![string match *set_driving_cell* $line]} {
      puts $target $line
    }
  }
  close $source
  close $target

  read_libraries
  read_db $build_dir/final.odb
  write_abstract_lef -bloat_occupied_layers $abstract_dir/$level.lef

  foreach abstract_corner $abstract_corners {
    set ::env(ABSTRACT_CORNER) $abstract_corner
    set ::env(CORNER) $abstract_corner
    puts "abstract: timing model at the $abstract_corner corner"
    exec [info nameofexecutable] -exit -no_splash [file normalize [info script]] >@ stdout 2>@ stderr
  }
  unset ::env(ABSTRACT_CORNER)
  exit
}

# One corner's timing model, on the routed level's trees and extracted wires
read_libraries
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef
write_timing_model -library_name ${level}_$corner -cell_name $level $abstract_dir/${level}_$corner.lib
puts "abstract: $abstract_dir/${level}_$corner.lib"
