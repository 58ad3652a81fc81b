# Top pins: the 596 data pins and the clock group on the south edge, scan pins on the north edge
set south_sequence {}
foreach beam {0 1} {
  lappend south_sequence {*}[bits_of [list in${beam}_data in${beam}_sof in${beam}_valid in${beam}_type]]
  lappend south_sequence {*}[bits_of [list out${beam}_data out${beam}_sof out${beam}_valid]]
}
set clock_group {clk_smp sync rst_n clk_d2_out clk_d4_out}
lappend south_sequence {*}$clock_group
foreach beam {2 3} {
  lappend south_sequence {*}[bits_of [list in${beam}_data in${beam}_sof in${beam}_valid in${beam}_type]]
  lappend south_sequence {*}[bits_of [list out${beam}_data out${beam}_sof out${beam}_valid]]
}
set data_pins [expr {[llength $south_sequence] - [llength $clock_group]}]
verdict pin_count [expr {$data_pins == 596}] "$data_pins data pins"

set misplaced {}
foreach port $signal_ports {
  set side [side_of [$block findBTerm $port]]
  set wanted [expr {[lsearch -exact $south_sequence $port] >= 0 ? "south" : "north"}]
  if {$side ne $wanted} {
    lappend misplaced "$port:$side"
  }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] ports off their edge [lrange $misplaced 0 4]"
verdict pin_order [in_order $south_sequence] "in0, out0, in1, out1, clock group, in2, out2, in3, out3 west to east, buses bit 0 first"

# Lanes along the south edge, lane 0 at the west, channels of at most 40 um, each under its own input pins
set lanes {}
for {set lane 0} {$lane < 4} {incr lane} {
  set instance [$block findInst u_lane$lane]
  if {$instance eq "NULL"} {
    verdict lane_$lane 0 "u_lane$lane missing"
    continue
  }
  lappend lanes $instance
  verdict lane_${lane}_orientation [expr {[$instance getOrient] eq "R0"}] [$instance getOrient]
}
if {[llength $lanes] == 4} {
  set boxes {}
  foreach instance $lanes {
    lappend boxes [box_microns [$instance getBBox]]
  }
  set gaps {}
  for {set lane 1} {$lane < 4} {incr lane} {
    lappend gaps [format %.2f [expr {[lindex $boxes $lane 0] - [lindex $boxes [expr {$lane - 1}] 2]}]]
  }
  lappend gaps [format %.2f [expr {[lindex $core_box 2] - [lindex $boxes 3 2]}]]
  set channels_ok 1
  foreach gap $gaps {
    if {$gap < $target_channel - 1.0 || $gap > $target_channel} {
      set channels_ok 0
    }
  }
  verdict lane_channels $channels_ok "channels and east strip of $gaps um, at most $target_channel um"
  set south_strip [expr {[lindex $boxes 0 1] - [lindex $core_box 1]}]
  set level_ok 1
  foreach box $boxes {
    if {abs([lindex $box 1] - [lindex $boxes 0 1]) > 1e-3} {
      set level_ok 0
    }
  }
  verdict lane_south_strip [expr {$level_ok && $south_strip >= $target_channel && $south_strip <= $target_channel + 10}] \
    [format "lanes in one row over a strip of %.2f um" $south_strip]
  set off_pins {}
  for {set lane 0} {$lane < 4} {incr lane} {
    set master [[lindex $lanes $lane] getMaster]
    foreach port [bits_of [list in${lane}_data in${lane}_sof in${lane}_valid in${lane}_type]] {
      set box [[$master findMTerm [regsub {^in[0-9]_} $port in_]] getBBox]
      set lane_x [expr {[lindex $boxes $lane 0] + [microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
      if {abs([pin_x $port] - $lane_x) > 0.01} {
        lappend off_pins $port
      }
    }
  }
  verdict pins_under_lanes [expr {[llength $off_pins] == 0}] "[llength $off_pins] beam input pins not under their lane's pin [lrange $off_pins 0 4]"

  # Output buffers in the north band, each beside the channel east of its lane
  set lane_top [lindex $boxes 0 3]
  set buffers {}
  for {set port 0} {$port < 4} {incr port} {
    set found {}
    foreach instance $srams {
      if {[string match u_output_stage$port* [$instance getName]]} {
        lappend found $instance
      }
    }
    if {[llength $found] != 1} {
      verdict output_buffer_$port 0 "[llength $found] instances"
      continue
    }
    lassign [box_microns [[lindex $found 0] getBBox]] x0 y0 x1 y1
    lappend buffers [list $x0 $y0 $x1 $y1]
    set beside [expr {abs($x1 - [lindex $boxes $port 2]) <= 1.0}]
    verdict output_buffer_$port [expr {$beside && $y0 >= $lane_top + $target_channel}] \
      [format "at x %.1f to %.1f, y %.1f; channel east of lane %d at %.1f, lanes end at %.1f" $x0 $x1 $y0 $port [lindex $boxes $port 2] $lane_top]
  }

  # Units where the data flow puts them: each packer at the head of the channel east of its lane,
  # the parser, timer with status and space stage in the gaps over lanes 0, 1 and 2
  set head_reach 150.0
  for {set port 0} {$port < 4} {incr port} {
    set channel_left [lindex $boxes $port 2]
    set channel_right [expr {$port < 3 ? [lindex $boxes [expr {$port + 1}] 0] : [lindex $core_box 2]}]
    lassign [unit_inside [list u_packer$port*] [list [expr {$channel_left - $head_reach}] $lane_top \
      [expr {$channel_right + $head_reach}] [lindex $core_box 3]]] total outside
    verdict packer_$port [expr {$total > 0 && $outside == 0}] "$total cells, $outside away from the head of the channel east of lane $port"
  }
  if {[llength $buffers] == 4} {
    set gap_units {0 {u_config_parser*} 1 {u_frame_timer* u_status*} 2 {u_space_stage*}}
    dict for {lane patterns} $gap_units {
      set gap_left [expr {$lane == 0 ? [lindex $core_box 0] : [lindex $buffers [expr {$lane - 1}] 2]}]
      set gap_box [list $gap_left $lane_top [lindex $buffers $lane 0] [lindex $core_box 3]]
      lassign [unit_inside $patterns $gap_box] total outside
      verdict gap_units_$lane [expr {$total > 0 && $outside == 0}] "$total cells of $patterns, $outside outside the gap over lane $lane"
    }

    # Lane pins that the band reaches: no north pin of a lane under an output buffer
    set covered {}
    for {set lane 0} {$lane < 4} {incr lane} {
      set instance [lindex $lanes $lane]
      foreach iterm [$instance getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} {
          continue
        }
        set pin_box [box_microns [$iterm getBBox]]
        if {[lindex $pin_box 3] < $lane_top - 1.0} {
          continue
        }
        set x [expr {([lindex $pin_box 0] + [lindex $pin_box 2]) / 2}]
        foreach buffer $buffers {
          if {$x > [lindex $buffer 0] && $x < [lindex $buffer 2]} {
            lappend covered [$instance getName]/[[$iterm getMTerm] getName]
            break
          }
        }
      }
    }
    verdict lane_pins_open [expr {[llength $covered] == 0}] "[llength $covered] lane north pins under an output buffer [lrange $covered 0 2]"
  }
  set clock_x [pin_x clk_smp]
  set clocking_reach 150.0
  lassign [unit_inside {u_clocking*} [list [expr {$clock_x - $clocking_reach}] [lindex $core_box 1] [expr {$clock_x + $clocking_reach}] [lindex $boxes 0 1]]] total outside
  verdict clocking [expr {$total > 0 && $outside == 0}] "$total cells, $outside away from the clock pin in the south strip"
}

# Parser registers, where both metal-only fixes so far landed, need two whole spare groups in reach
set spare_double_patterns {u_config_parser.*}
