source [file join [file dirname [info script]] settings.tcl]

load_stage 3_pdn
set block [ord::get_db_block]
require_constrained_endpoints

# Port buffers
buffer_ports

# Timing-driven global placement at the constraints' clocks
global_placement -timing_driven -density $place_density

# Slew, capacitance and fanout repair
estimate_parasitics -placement
repair_design

# Legal placement
detailed_placement
check_placement
require_constrained_endpoints

# Figures: slack at the slow corner with on-chip variation, utilization, routing estimate
estimate_parasitics -placement
report_checks -path_delay max -format full_clock_expanded -digits 3
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area
set cell_area 0.0
set macro_area 0.0
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
puts [format "place: cells %.0f um2, macros %.0f um2, core %.0f um2, utilization %.1f%% (target %s%%)" \
  $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $utilization_target]

write_db $build_dir/4_place.odb
write_def $build_dir/4_place.def
