# Diodes at the lane's inputs
# The top reaches some lane inputs with long Metal3 wires, and its router joined the diode beside the
# lane's pin only through Metal4, so the pin's gate inside the lane took the whole Metal3 wire (242
# and 597 times its area in two top builds, against 200). A diode inside the lane on every input
# net, beside its pin, goes into the abstract as the pin's diffusion area, which protects the pin on
# every layer of the top's wire. The clock inputs are left out, because a diode would load the trees.
set diode_master [[ord::get_db] findMaster $antenna_cell]
set pin_inset 2.0
set diodes 0
set lane_box [$block getDieArea]
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk_smp clk_d4}} {
    continue
  }
  set pin_box [$bterm getBBox]
  set x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  if {[$pin_box yMax] >= [$lane_box yMax]} {
    set y [expr {[microns [$lane_box yMax]] - $pin_inset - 2 * $row_height}]
  } else {
    set y [expr {[microns [$lane_box yMin]] + $pin_inset + $row_height}]
  }
  set diode [odb::dbInst_create $block $diode_master input_diode_$diodes]
  [$diode findITerm A] connect $net
  $diode setLocation [database_units $x] [database_units $y]
  $diode setPlacementStatus PLACED
  incr diodes
}
puts "route: $diodes diodes at the lane's inputs"
global_connect
detailed_placement
check_placement
require_supply_connections
