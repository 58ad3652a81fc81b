source [file join [file dirname [info script]] settings.tcl]

# The trees stand, so the port delays follow them
set ::clock_tree_built 1
load_stage 6_route $repair_modes $repair_corners
source_stage_hooks
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# Level's own changes on the routed layout; a level without them passes through unchanged
if {[file exists $flow_dir/eco_$level.tcl]} {
  source $flow_dir/eco_$level.tcl
} else {
  puts "eco: no changes for $level"
}

write_db $build_dir/6_eco.odb
