source [file join [file dirname [info script]] settings.tcl]

load_stage 3_pdn
source_stage_hooks
set block [ord::get_db_block]
require_constrained_endpoints

# Port buffers
buffer_ports

# Timing-driven global placement at the constraints' clocks
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0

# Level's own steps on the global placement
if {[file exists $flow_dir/place_$level.tcl]} {
  source $flow_dir/place_$level.tcl
}

# Spare groups, tied and in the chains, planned on legal places and legalized again after the repairs
detailed_placement
source $flow_dir/spares.tcl

# SRAM read data nets of port B, which feed registers, take no buffer in any repair, since each DOUT pin must reach its register
# with no cell between (a setup repair of the first release 3.0 build put one on a lane's phase
# accumulator)
set read_data_nets 0
foreach instance [$block getInsts] {
  if {[lsearch -exact $sram_masters [[$instance getMaster] getName]] < 0} {
    continue
  }
  foreach iterm [$instance getITerms] {
    if {[string match B_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      set_dont_touch [[$iterm getNet] getName]
      incr read_data_nets
    }
  }
}
puts "place: $read_data_nets SRAM read data nets held from repair"

# Slew, capacitance and fanout repair
estimate_parasitics -placement
repair_design

# Legal placement, with the new cells on the supply nets
detailed_placement
check_placement

# Spare cells stay where they are from here on, so that the later stages' legalization keeps them
# in reach and out of the keep-outs
foreach instance [$block getInsts] {
  if {[string match spare_* [$instance getName]]} {
    $instance setPlacementStatus FIRM
  }
}
global_connect
require_supply_connections
foreach net {VDD VSS} {
  check_power_grid -net $net
}
require_constrained_endpoints

# Figures: slack at the slow corner with the constraints' on-chip variation and uncertainty
estimate_parasitics -placement
report_checks -path_delay max -format full_clock_expanded -digits 3
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area

# Utilization counts cells and SRAMs over the core, less the lanes' footprints at the top
set cell_area 0.0
set sram_area 0.0
set lane_area 0.0
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[lsearch -exact $sram_masters [$master getName]] >= 0} {
    set sram_area [expr {$sram_area + $area}]
  } elseif {[$master isBlock]} {
    set lane_area [expr {$lane_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]] - $lane_area}]
puts [format "place: cells %.0f um2, SRAMs %.0f um2, core %.0f um2 without lanes, utilization %.1f%% (target %s%%)" \
  $cell_area $sram_area $core_area [expr {100.0 * ($cell_area + $sram_area) / $core_area}] $utilization_target]

write_db $build_dir/4_place.odb
write_def $build_dir/4_place.def
