# Lane pins: the beam input and both clocks on the south edge, every other port on the north edge
set south_ports [concat [bits_of {in_data in_sof in_valid in_type}] clk_smp clk_d4]
set misplaced {}
foreach port $signal_ports {
  set side [side_of [$block findBTerm $port]]
  set wanted [expr {[lsearch -exact $south_ports $port] >= 0 ? "south" : "north"}]
  if {$side ne $wanted} {
    lappend misplaced "$port:$side"
  }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] ports off their edge [lrange $misplaced 0 4]"

# Beam input in the channelizer's order, data bit 0 first, then sof, valid and type
verdict pin_order_beam [in_order [bits_of {in_data in_sof in_valid in_type}]] "in_data\[0\] to in_type west to east"

# Clocks at the middle of the south edge, within 5% of the width
set middle [expr {[microns [$die xMax]] / 2}]
set reach [expr {0.05 * [microns [$die dx]]}]
foreach port {clk_smp clk_d4} {
  set x [pin_x $port]
  verdict pin_middle_$port [expr {abs($x - $middle) <= $reach}] [format "at %.1f um, middle %.1f um" $x $middle]
}

# North ports grouped by interface: no port of another group between a group's first and last pin
set north_groups {
  beat {beat_data beat_sof beat_config beat_valid}
  timer {frame_bin frame_number frame_run frame_mismatch page_frequency page_slot}
  slot {slot_data slot_bin slot_port slot_mute slot_tag slot_valid}
  table {table_write table_select table_page table_address table_data table_copy table_busy}
  probe {probe_subchannel probe_phase}
  index {lane_index}
  reset {rst_smp_n rst_d4_n}
  scan {scan_en test_mode scan_in scan_out}
}
set grouped {}
dict for {group names} $north_groups {
  foreach port [bits_of $names] {
    dict set grouped $port $group
  }
}
set ungrouped {}
foreach port $signal_ports {
  if {[lsearch -exact $south_ports $port] < 0 && ![dict exists $grouped $port]} {
    lappend ungrouped $port
  }
}
verdict pin_groups_known [expr {[llength $ungrouped] == 0}] "[llength $ungrouped] north ports in no interface [lrange $ungrouped 0 4]"
dict for {group names} $north_groups {
  set ports [bits_of $names]
  set xs {}
  foreach port $ports {
    lappend xs [pin_x $port]
  }
  set first [tcl::mathfunc::min {*}$xs]
  set last [tcl::mathfunc::max {*}$xs]
  set strangers {}
  dict for {port other} $grouped {
    set x [pin_x $port]
    if {$other ne $group && $x >= $first && $x <= $last} {
      lappend strangers $port
    }
  }
  set ordered 1
  foreach name $names {
    if {![in_order [bits_of $name]]} {
      set ordered 0
    }
  }
  verdict pin_group_$group [expr {[llength $strangers] == 0 && $ordered}] \
    "[llength $ports] ports together, buses in bit order; [llength $strangers] others among them [lrange $strangers 0 2]"
}

# SRAM column along the east edge: phase accumulator and frequency table at the south end, input
# buffer in the middle, slot control at the north end
set units {u_phase_accumulator u_frequency_table u_input_buffer u_slot_control}
set column {}
foreach unit $units {
  set found {}
  foreach instance $srams {
    if {[string match $unit* [$instance getName]]} {
      lappend found $instance
    }
  }
  verdict sram_$unit [expr {[llength $found] == 1}] "[llength $found] instances"
  if {[llength $found] == 1} {
    lappend column [list $unit [lindex $found 0]]
  }
}
if {[llength $column] == 4} {
  set by_height {}
  foreach item $column {
    lassign [box_microns [[lindex $item 1] getBBox]] x0 y0 x1 y1
    lappend by_height [list [lindex $item 0] $y0 $x1]
  }
  set from_south {}
  foreach item [lsort -real -index 1 $by_height] {
    lappend from_south [lindex $item 0]
  }
  set south_pair [lsort [lrange $from_south 0 1]]
  set stacked [expr {$south_pair eq [lsort {u_phase_accumulator u_frequency_table}] && [lindex $from_south 2] eq "u_input_buffer" && [lindex $from_south 3] eq "u_slot_control"}]
  verdict sram_column_order $stacked "from the south: $from_south"
  set core_east [lindex $core_box 2]
  set east_gap 0.0
  foreach item $by_height {
    set east_gap [expr {max($east_gap, $core_east - [lindex $item 2])}]
  }
  verdict sram_column_east [expr {$east_gap <= 5.0}] [format "east edges at most %.2f um from the core's east edge" $east_gap]
}

# Input register and serializer in the south strip, within reach of the clock pins
if {[llength $column] == 4} {
  set strip_top [lindex [lsort -real [lmap item $by_height {lindex $item 1}]] 0]
  set clock_x [pin_x clk_smp]
  set crossing_reach 250.0
  lassign [unit_inside {u_input_register* u_serializer*} [list [lindex $core_box 0] [lindex $core_box 1] [expr {$clock_x + $crossing_reach}] $strip_top]] total outside
  verdict crossing_registers [expr {$total > 0 && $outside == 0}] "$total cells, $outside outside the south strip by the clock pins"
}
