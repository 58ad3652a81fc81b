# Outline: the four lanes side by side along the south edge, with a channel of at most 40 um between
# each two and a strip as wide east of lane 3, over a strip of rows for port buffers and the clock
# trunk. A band across the north holds the output buffers and the shared units, and the die is 2.4
# times as wide as high.
set lane_master [[ord::get_db] findMaster cgt_lane]
set lane_width [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]
set lane_channel [expr {floor($lane_channel / $site_width) * $site_width}]
set margin_x [expr {10 * $site_width}]
set margin_y $row_height
set die_width [expr {ceil((2 * $margin_x + 4 * ($lane_width + $lane_channel)) / $site_width) * $site_width}]
set core_rows [expr {ceil(($die_width / $die_aspect_ratio - 2 * $margin_y) / $row_height)}]
set die_height [expr {$core_rows * $row_height + 2 * $margin_y}]
make_outline [list 0 0 $die_width $die_height] \
  [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]

# Lanes, lane 0 at the west
set lane_bottom [expr {$core_bottom + ceil($south_strip / $row_height) * $row_height}]
set lane_top [expr {$lane_bottom + $lane_height}]
set lane_left {}
set lane_right {}
for {set lane 0} {$lane < 4} {incr lane} {
  set instance [find_unit u_lane$lane cgt_lane]
  place_block $instance [expr {$core_left + $lane * ($lane_width + $lane_channel)}] $lane_bottom R0
  lappend lane_left [microns [[$instance getBBox] xMin]]
  lappend lane_right [microns [[$instance getBBox] xMax]]
}

# Output buffers in the band, each against the channel east of its lane, pins facing south
set buffer_bottom 0.0
for {set port 0} {$port < 4} {incr port} {
  set instance [find_unit u_output_stage$port* $sram_masters]
  set buffer_bottom [expr {$core_top - [height_of $instance]}]
  place_block $instance [expr {[lindex $lane_right $port] - [width_of $instance]}] $buffer_bottom R0
}
if {$buffer_bottom - $lane_top < $macro_channel_min} {
  error "channel under the output buffers of [format %.1f [expr {$buffer_bottom - $lane_top}]] um"
}

# South pins, from the west: in0, out0, in1, out1, the clock group, in2, out2, in3, out3. A beam
# input pin stands under its lane's own pin (in_data bit 0 first, then sof, valid and type); a beam
# output group (out_data bit 0 first, then sof and valid) ends beside the channel east of its lane.
proc lane_pin_x {name} {
  set mterm [[[ord::get_db] findMaster cgt_lane] findMTerm $name]
  if {$mterm eq "NULL"} {
    error "lane has no pin $name"
  }
  set box [$mterm getBBox]
  return [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set pin_pitch [expr {10 * $track_pitch_x}]
for {set beam 0} {$beam < 4} {incr beam} {
  foreach port [ports_of [list in${beam}_data in${beam}_sof in${beam}_valid in${beam}_type]] {
    place_port $port south [expr {[lindex $lane_left $beam] + [lane_pin_x [regsub {^in[0-9]_} $port in_]]}]
  }
  set outputs [ports_of [list out${beam}_data out${beam}_sof out${beam}_valid]]
  set x [expr {[lindex $lane_right $beam] - ([llength $outputs] + 1) * $pin_pitch}]
  place_pin_row $outputs south [snap $x $track_pitch_x] $pin_pitch
}

# Clock, SYNC and reset group with the forwarded clocks in the channel between lanes 1 and 2
set clock_ports {clk_smp sync rst_n clk_d2_out clk_d4_out}
set clock_middle [expr {([lindex $lane_right 1] + [lindex $lane_left 2]) / 2}]
set x [snap [expr {$clock_middle - 2 * $pin_pitch}] $track_pitch_x]
place_pin_row $clock_ports south $x $pin_pitch

# Scan pins on the north edge: each lane's chains straight over the lane's own scan pins, the
# clock, enables and the top's chains at the middle
for {set lane 0} {$lane < 4} {incr lane} {
  foreach bit {0 1} {
    set chain [expr {2 * $lane + $bit}]
    foreach direction {in out} {
      place_port scan_${direction}\[$chain\] north [expr {[lindex $lane_left $lane] + [lane_pin_x scan_${direction}\[$bit\]]}]
    }
  }
}
set scan_ports [list scan_clk scan_en test_mode {scan_in[8]} {scan_in[9]} {scan_out[8]} {scan_out[9]}]
set x [snap [expr {$die_width / 2 - [llength $scan_ports] * $pin_pitch / 2}] $track_pitch_x]
place_pin_row $scan_ports north $x $pin_pitch

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place"
  }
}

# Dividers, clock multiplexers and reset synchronizers in the south strip by the clock pin
set clocking_reach 120.0
make_region clocking {u_clocking*} [list [list \
  [expr {$clock_middle - $clocking_reach}] $core_bottom [expr {$clock_middle + $clocking_reach}] $lane_bottom]]

# Each packer and its output registers at the head of the channel east of its lane: up the channel
# from the lanes' top to the band's top, and along the next gap's west edge above the rows of the
# output buffer's channel, whose wires all leave at that end. Port 3 has no next gap, so its packer
# takes the rows under its buffer's east end, where the band carries no wires past. The channel below
# the lanes' top is kept for the beam output's wires.
set head_reach 100.0
for {set port 0} {$port < 4} {incr port} {
  set channel_left [lindex $lane_right $port]
  set channel_right [expr {$port < 3 ? [lindex $lane_left [expr {$port + 1}]] : $core_right}]
  set boxes [list [list $channel_left $lane_top $channel_right $core_top]]
  if {$port < 3} {
    lappend boxes [list $channel_right $buffer_bottom [expr {$channel_right + $head_reach}] $core_top]
  } else {
    lappend boxes [list [expr {$channel_left - $head_reach}] $lane_top $channel_left $buffer_bottom]
  }
  make_region packer$port [list u_packer$port*] $boxes
  create_blockage -soft -region [list $channel_left $lane_bottom $channel_right $lane_top]
}

# Shared units in the gaps between output buffers, over the lanes' west ends where their pins are,
# east of the packers. The band over an output buffer has Metal5 alone to carry wires east and west,
# so each unit takes the gap that keeps the most wires off the middle buffer's span: the parser over
# lane 0, the only lane whose beat it reads; the frame timer and status over lane 1, beside the
# parser that commits and counts through them and the packer of port 0, which inserts the status
# word; the space stage over lane 2, in the middle of the four lanes' slots.
set mouth 40.0
set buffer_left {}
for {set port 0} {$port < 4} {incr port} {
  lappend buffer_left [microns [[[find_unit u_output_stage$port* $sram_masters] getBBox] xMin]]
}
make_region parser {u_config_parser*} [list [list $core_left $lane_top [expr {[lindex $buffer_left 0] - $mouth}] $core_top]]
make_region control {u_frame_timer* u_status*} [list \
  [list [expr {[lindex $lane_left 1] + $head_reach}] $lane_top [expr {[lindex $buffer_left 1] - $mouth}] $core_top]]
make_region switch {u_space_stage*} [list \
  [list [expr {[lindex $lane_left 2] + $head_reach}] $lane_top [expr {[lindex $buffer_left 2] - $mouth}] $core_top]]

# No cells at the west mouth of each output buffer's channel, where the wires of the lane's pins
# beside it climb to Metal5 before they pass over the buffer
for {set port 0} {$port < 4} {incr port} {
  create_blockage -region [list [expr {[lindex $buffer_left $port] - $mouth}] $lane_top [lindex $buffer_left $port] $buffer_bottom]
}

# Read data registers under a region's rows
# The legalizer keeps every cell of no region out of the regions. Packer 3's rows under its buffer's
# east end lie below the last six read data pins, so in the first release 3.0 builds their registers
# were pushed as far as 230 um south into the channel east of lane 3. A cell on a DOUT pin over a
# region's box joins that region, with the tie cells that hold its other inputs.
set joined 0
for {set port 0} {$port < 4} {incr port} {
  set buffer [find_unit u_output_stage$port* $sram_masters]
  foreach iterm [$buffer getITerms] {
    if {![string match *_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [$pin yMin]
    set group NULL
    foreach region [$block getRegions] {
      foreach boundary [$region getBoundaries] {
        if {$pin_x >= [$boundary xMin] && $pin_x <= [$boundary xMax] && $pin_y >= [$boundary yMin] && $pin_y <= [$boundary yMax]} {
          set group [$block findGroup [$region getName]]
        }
      }
    }
    if {$group eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set instance [$load getInst]
      if {![$load isInputSignal] || ![[$instance getMaster] isCore] || [$instance getGroup] ne "NULL"} {
        continue
      }
      $group addInst $instance
      incr joined
      foreach input [$instance getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
          continue
        }
        foreach driver [[$input getNet] getITerms] {
          set tie [$driver getInst]
          if {[$driver isOutputSignal] && [string match *tie* [[$tie getMaster] getName]] && [$tie getGroup] eq "NULL"} {
            $group addInst $tie
          }
        }
      }
      puts "floorplan: [$instance getName] joins region [$group getName] under its read data pin"
    }
  }
}
puts "floorplan: $joined read data registers joined the regions over their pins"
