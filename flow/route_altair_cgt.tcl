# Diodes at the lanes' pins
# The lane's abstract carries no antenna values, so a wire of the top into a lane input, or out of a
# lane output to a gate, can break the antenna rule in the merged layout while the router's own check
# passes. Each lane input gets a diode beside its pin, and each gate that a lane drives one beside it.
# The clock pins are left out: their leaf wires from the south strip are short, and a diode there
# would load the clock tree.
set diode_master [[ord::get_db] findMaster $antenna_cell]
set pin_offset 2.0
set diodes 0

proc add_diode {net x y} {
  global block diode_master diodes
  set diode [odb::dbInst_create $block $diode_master lane_pin_diode_$diodes]
  [$diode findITerm A] connect $net
  $diode setLocation [database_units $x] [database_units $y]
  $diode setPlacementStatus PLACED
  incr diodes
}

foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne "cgt_lane"} {
    continue
  }
  set lane_box [$lane getBBox]
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {clk_smp clk_d4}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      # Beside the pin, just outside the lane's edge that it sits on
      set pin_box [$iterm getBBox]
      set x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
      if {[$pin_box yMax] >= [$lane_box yMax]} {
        set y [expr {[microns [$lane_box yMax]] + $pin_offset}]
      } else {
        set y [expr {[microns [$lane_box yMin]] - $pin_offset - 3.78}]
      }
      add_diode $net $x $y
    } else {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [$load getInst] ne $lane} {
          lassign [[$load getInst] getLocation] x y
          add_diode $net [microns $x] [microns $y]
        }
      }
    }
  }
}
puts "route: $diodes diodes at the lanes' pins"
global_connect
detailed_placement
check_placement
require_supply_connections
