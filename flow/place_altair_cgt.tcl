# scan_en tree
# The scan stage builds the tree for the flops as they stood at its first placement, and groups
# them along snake bands that span the whole die, so at the top its nets ran across the band (111 mm
# of half-perimeter in all). Its buffers come out here, and the repair that follows builds the tree
# again from where the flops now stand.
set tree_buffers {}
foreach instance [$block getInsts] {
  if {[string match scan_enable_tree_* [$instance getName]]} {
    lappend tree_buffers [$instance getName]
  }
}
if {[llength $tree_buffers] == 0} {
  error "no scan_en tree buffers found"
}
remove_buffers {*}$tree_buffers

# Lane resets
# The lanes take rst_smp_n and rst_d4_n on their north edges, up to 2 mm from the clocking unit by
# the clock pin. Left to the design repair, each net became a chain of the smallest buffers, 4.4 ns
# to lane 3 at slow. In test mode rst_n runs through that chain straight to the lanes' clears, which
# must see it within 8.695 ns, and flat timing left 0.049 ns. Each net gets its own tree for the four
# lanes instead: a root by the driver, a repeater in the band midway between the inner lanes' pins,
# and one above each pair of lanes, midway between their two pins.
set lane_reset_ports {rst_smp_n rst_d4_n}
set lane_reset_root_cell sg13g2_buf_16
set lane_reset_repeater_cell sg13g2_buf_8
set lane_reset_rise 12.0

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set lane_reset_buffers {}
foreach port $lane_reset_ports {
  set lane_iterms {}
  foreach instance [$block getInsts] {
    if {[[$instance getMaster] getName] eq "cgt_lane"} {
      set iterm [$instance findITerm $port]
      lappend lane_iterms [list [lindex [pin_center $iterm] 0] $iterm]
    }
  }
  if {[llength $lane_iterms] != 4} {
    error "lane resets: [llength $lane_iterms] lane pins $port found, 4 expected"
  }
  set lane_pins {}
  set pin_places {}
  foreach entry [lsort -real -index 0 $lane_iterms] {
    set iterm [lindex $entry 1]
    lappend lane_pins [[$iterm getInst] getName]/$port
    lappend pin_places [pin_center $iterm]
  }
  set net [[lindex $lane_iterms 0 1] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "lane resets: net [$net getName] has no driving cell"
  }
  set driver_place [pin_center $driver]
  set band_y [expr {[tcl::mathfunc::max {*}[lmap place $pin_places {lindex $place 1}]] + $lane_reset_rise}]

  # Pair repeaters first, then the channel head, then the root, each taking the loads below it
  set pair_buffers {}
  foreach {first second} {0 1 2 3} side {west east} {
    set x [expr {([lindex $pin_places $first 0] + [lindex $pin_places $second 0]) / 2}]
    set buffer [insert_buffer -buffer_cell $lane_reset_repeater_cell \
      -load_pins [list [lindex $lane_pins $first] [lindex $lane_pins $second]] -location [list $x $band_y] \
      -buffer_name lane_${port}_$side -net_name lane_${port}_$side]
    lappend pair_buffers $buffer
  }
  set head_x [expr {([lindex $pin_places 1 0] + [lindex $pin_places 2 0]) / 2}]
  set head [insert_buffer -buffer_cell $lane_reset_repeater_cell \
    -load_pins [lmap buffer $pair_buffers {string cat [get_full_name $buffer] /A}] -location [list $head_x $band_y] \
    -buffer_name lane_${port}_head -net_name lane_${port}_head]
  set root [insert_buffer -buffer_cell $lane_reset_root_cell -load_pins [list [get_full_name $head]/A] \
    -location $driver_place -buffer_name lane_${port}_root -net_name lane_${port}_root]

  # The top's own registers hang on a buffer of their own, so that the driver's net holds only the
  # two roots and the repair cannot string the lanes' root behind the far registers
  set own_loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne [get_full_name $root]} {
      lappend own_loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  set own [insert_buffer -buffer_cell $lane_reset_repeater_cell -load_pins $own_loads -location $driver_place \
    -buffer_name ${port}_own -net_name ${port}_own]
  set_dont_touch [$net getName]
  lappend lane_reset_buffers $root $head {*}$pair_buffers
  puts [format "lane resets: %s from %s at (%.0f, %.0f), head at (%.0f, %.0f), pins at y %.0f" $port \
    [[$driver getInst] getName] {*}$driver_place $head_x $band_y [expr {$band_y - $lane_reset_rise}]]
}

# The repairs would otherwise size the repeaters down or take them out again
set_dont_touch $lane_reset_buffers

# Forwarded clock port buffers
# The buffers of clk_d2_out and clk_d4_out, and the buffer in front of each that synthesis leaves,
# belong to no region, so the legalizer keeps them out of the clocking strip beside their pins. Left
# there, they stood 260 to 390 um up the channel between lanes 1 and 2, and the clk_d2 leaf that
# fed one of them and a reset synchronizer register in the strip had 151.6 ps of slew at the
# typical corner, over the specification's 150 ps. Each chain joins the clocking region under its pin.
set clocking_group [$block findGroup clocking]
set strip_y [expr {[microns [[$block getCoreArea] yMin]] + 5.0}]
foreach port {clk_d2_out clk_d4_out} {
  set bterm [$block findBTerm $port]
  set box [$bterm getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set driver [[$bterm getNet] getFirstOutput]
  set chain {}
  while {$driver ne "NULL" && [regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]] \
    && [[$driver getInst] getGroup] eq "NULL"} {
    set cell [$driver getInst]
    lappend chain [$cell getName]
    $clocking_group addInst $cell
    $cell setLocation [database_units $x] [database_units $strip_y]
    set driver [[[$cell findITerm A] getNet] getFirstOutput]
  }
  if {[llength $chain] == 0} {
    error "forwarded clocks: $port has no port buffer"
  }
  puts "forwarded clocks: $port buffers [join $chain {, }] join the clocking region at x [format %.1f $x]"
}
