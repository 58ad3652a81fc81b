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

# scan_en tree within the fanout limit
# The flow's constraints leave scan_en free, so the clock tree stage's setup repair times the tree
# and rebuffers it, and in release 3.3's build it left one net of the tree with 10 loads (Compact 9)
# against the cells' limit of 8. The design repairs after it hold scan_en constant in both modes and
# pass the tree by. Each net of the tree with more loads than the limit gives those past the seventh
# to a buffer of their own, placed at their centre, until none has more.
set scan_fanout_limit 8
set scan_split_master sg13g2_buf_2
set split 0
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] > $scan_fanout_limit} {
    set moved [lrange $loads [expr {$scan_fanout_limit - 1}] end]
    set x 0.0
    set y 0.0
    foreach iterm $moved {
      lassign [[$iterm getInst] getLocation] load_x load_y
      set x [expr {$x + [microns $load_x] / [llength $moved]}]
      set y [expr {$y + [microns $load_y] / [llength $moved]}]
    }
    insert_buffer -buffer_cell $scan_split_master -location [list $x $y] \
      -load_pins [lmap iterm $moved {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}] \
      -buffer_name scan_enable_split -net_name scan_enable_split
    incr split
    lappend pending $net
    continue
  }
  foreach iterm $loads {
    set instance [$iterm getInst]
    if {[regexp {^sg13g2_(buf|dlygate|inv_)} [[$instance getMaster] getName]]} {
      lappend pending [[$instance getFirstOutput] getNet]
    }
  }
}
if {$split > 0} {
  detailed_placement
}
puts "route: $split scan_en tree nets split to $scan_fanout_limit loads at most"
