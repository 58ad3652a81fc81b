source [file join [file dirname [info script]] settings.tcl]

# The trees stand, so the port delays follow them
set ::clock_tree_built 1
load_stage 6_eco $repair_modes $repair_corners
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# Checks of the routed layout
check_placement
require_supply_connections
foreach net {VDD VSS} {
  check_power_grid -net $net
}
set antenna_count [check_antennas -report_file $report_dir/final_antenna.rpt]
drt::check_drc -output_file $report_dir/final_drc.rpt
set drc_report [open $report_dir/final_drc.rpt]
set marker_count [regexp -all -line {^violation type:} [read $drc_report]]
close $drc_report
puts "finish: $antenna_count antenna violations, $marker_count routing rule markers"
report_wire_length -summary

# Outputs, written before extraction, which drops the router's patches
write_db $build_dir/final.odb
write_verilog $build_dir/final.v
write_def $build_dir/final.def

# Timing on extracted wires at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $build_dir/final.spef
}
report_clock_figures func
report_stage_timing
