source [file join [file dirname [info script]] settings.tcl]

# The trees stand, so the port delays follow them
set ::clock_tree_built 1
load_stage 5_cts $repair_modes $repair_corners
source_stage_hooks
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# Level's own steps before global routing, such as diodes at a hardened block's pins
if {[file exists $flow_dir/route_$level.tcl]} {
  source $flow_dir/route_$level.tcl
}

# Global route
# Overflow stops the stage: congestion is read from the report, not routed through.
global_route -congestion_report_file $report_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
puts "global route: before repair"
report_stage_timing

# Repair on global routes, in both modes at both corners
set_sram_hold_margin $repair_modes
if {$repair_max_slew ne ""} {
  set_max_transition $repair_max_slew [current_design]
}
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin [repair_hold_margin]

# The timing repairs rebuffer after the design repair, so their new nets are checked again
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt
estimate_parasitics -global_routing
puts "global route: after repair"
report_stage_timing

# Antennas, with diodes by the gates on global routes
repair_antennas $antenna_cell -ratio_margin 10
check_antennas
global_connect

# Fill before detailed routing, so that the router sees every cell
filler_placement $fill_cells
check_placement
global_connect
require_supply_connections

# Detailed route
detailed_route -bottom_routing_layer Metal1 -top_routing_layer $signal_layer_max \
  -output_drc $report_dir/route_drc.rpt
check_antennas -report_file $report_dir/antenna.rpt

write_db $build_dir/6_route.odb
