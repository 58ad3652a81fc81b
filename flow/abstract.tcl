source [file join [file dirname [info script]] settings.tcl]

# Views of a routed level for the level above or the chip: one LEF, and a timing model for each
# mode and corner, each written in a session of its own, since with several corners loaded the fast
# model takes the slow clock-to-output. The lane's views go beside it, where the top reads them;
# ABSTRACT_DIR sends them elsewhere (the top's go to the hand-off).
set abstract_modes {func shift}
set abstract_corners {slow typ fast}
set abstract_dir $build_dir/abstract
if {[info exists ::env(ABSTRACT_DIR)]} {
  set abstract_dir $::env(ABSTRACT_DIR)
}
file mkdir $abstract_dir

# Model names: the functional model keeps the plain name that the level above reads
proc model_name {model_level mode corner} {
  if {$mode eq "func"} {
    return ${model_level}_$corner
  }
  return ${model_level}_${mode}_$corner
}

# Constraints for the models, without the driving cells, which name the slow library; the grades
# file goes beside them, where they source it
if {![info exists ::env(ABSTRACT_CORNER)]} {
  foreach abstract_mode $abstract_modes {
    set source [open [dict get $mode_sdc $abstract_mode]]
    set target [open $abstract_dir/model.$abstract_mode.sdc w]
    foreach line [split [read $source] "\n"] {
      if {![string match *set_driving_cell* $line]} {
        puts $target $line
      }
    }
    close $source
    close $target
  }
  file copy -force $repository/constraints/grades.tcl $abstract_dir/grades.tcl
  file delete $abstract_dir/model.sdc

  read_libraries
  read_db $build_dir/final.odb
  write_abstract_lef -bloat_occupied_layers $abstract_dir/$level.lef

  foreach abstract_mode $abstract_modes {
    foreach abstract_corner $abstract_corners {
      set ::env(ABSTRACT_MODE) $abstract_mode
      set ::env(ABSTRACT_CORNER) $abstract_corner
      set ::env(CORNER) $abstract_corner
      puts "abstract: $abstract_mode timing model at the $abstract_corner corner"
      exec [info nameofexecutable] -exit -no_splash [file normalize [info script]] >@ stdout 2>@ stderr
    }
  }
  unset ::env(ABSTRACT_CORNER)
  exit
}

# One mode's timing model at one corner, on the routed level's trees and that corner's extracted
# wires. At the top the lanes take their model of the same mode.
set abstract_mode $::env(ABSTRACT_MODE)
set lane_lib $lane_abstract_dir/[model_name cgt_lane $abstract_mode $corner].lib
read_libraries
read_db $build_dir/final.odb

# The wires come before the constraints, so that the port delays count from the mean arrival on
# extracted wires, and again after them, as the sign-off reads them
set spef_file $build_dir/final_$corner.spef
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $abstract_dir/model.$abstract_mode.sdc
set_propagated_clock [all_clocks]
read_spef $spef_file
set model [model_name $level $abstract_mode $corner]
write_timing_model -library_name $model -cell_name $level $abstract_dir/$model.lib
puts "abstract: $abstract_dir/$model.lib"
