source [file join [file dirname [info script]] settings.tcl]

# One mode at one corner, alone in this session
# With several corners loaded, scenes share a library's arcs and a port delay's reference register.
# At the top the lanes take their functional model in both modes, which is the one model a corner
# that the sign-off reads for them.
set mode $::env(MODE)
read_libraries
read_def $build_dir/final.def

# The wires come before the constraints, so that each port delay counts from the register nearest
# the mean arrival on extracted wires, and again after them, because the constraints' loads are
# timed right only once the wires are read again
set spef_file $build_dir/final_$corner.spef
read_spef $spef_file
set ::clock_tree_built 1
read_sdc [dict get $mode_sdc $mode]
set_propagated_clock [all_clocks]
read_spef $spef_file

# Worst setup and hold, recovery and removal included
foreach {side check} {max setup min hold} {
  set paths [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1]
  if {[llength $paths] == 0} {
    error "no $check check in $mode at $corner"
  }
  set path [lindex $paths 0]
  puts [format "final timing %s %s %s %.4f %s" $mode $corner $check [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}
puts "session finished"
