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

# Parasitics at each corner
# The extraction holds one nominal set, and the router has no adjust_rc. Each corner's file is that
# set with its capacitance unit scaled as the sign-off scales it (1.12 at slow, 0.88 at fast).
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file delete $build_dir/final.spef
write_spef $build_dir/final_typ.spef
foreach {spef_corner factor} {slow 1.12 fast 0.88} {
  set source [open $build_dir/final_typ.spef]
  set target [open $build_dir/final_$spef_corner.spef w]
  set scaled 0
  while {!$scaled && [gets $source line] >= 0} {
    if {[regexp {^\*C_UNIT ([0-9.]+) (\w+)$} $line match value unit]} {
      set line "*C_UNIT [expr {$value * $factor}] $unit"
      set scaled 1
    }
    puts $target $line
  }
  fcopy $source $target
  close $source
  close $target
  if {!$scaled} {
    error "no C_UNIT line in $build_dir/final_typ.spef"
  }
}

# Timing on extracted wires, each scene with its corner's set
foreach scene [sta::scenes] {
  set scene_corner [lindex [split [$scene name] _] end]
  read_spef -corner [$scene name] $build_dir/final_$scene_corner.spef
}
report_clock_figures func
report_stage_timing
