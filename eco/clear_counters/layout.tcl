# Release 1.1 on the routed release 1.0 top: the clear register, its decode and the clears ahead
# of the status counters, placed beside the cells they serve, legalized with every other cell held,
# and routed incrementally
set eco_dir [file dirname [file normalize [info script]]]
source [file join [file dirname [file dirname $eco_dir]] flow settings.tcl]

set ::clock_tree_built 1
read_scene_libraries $repair_corners
read_db $::env(RELEASE_DIR)/final.odb
define_mode_scenes $repair_modes $repair_corners
read_constraints $repair_modes
set_mode [lindex $repair_modes 0]
set_wire_values
set_routing_settings
set_dont_use $dont_use_cells
source_stage_hooks
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# Decode nets of the release netlist, found by their function
exec python3 $eco_dir/find_decode.py --netlist $::env(RELEASE_DIR)/final.v \
  --liberty $cell_lib_dir/sg13g2_stdcell_[dict get $cell_corners slow].lib --output $build_dir/decode_nets.tcl
source $build_dir/decode_nets.tcl

# Cells of the change
set flop_master sg13g2_sdfrbpq_1
set clear_gate_master sg13g2_nor2b_1
set hold_mux_master sg13g2_mux2_1
set trunk_buffer_master sg13g2_buf_4
set leaf_buffer_master sg13g2_buf_2
set max_fanout 8
set trunk_spacing 400.0
set eco_prefix eco_clear

proc master_of {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "eco: no master $name"
  }
  return $master
}

proc find_net {name} {
  global block
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "eco: no net $name"
}

proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return [expr {$count + [llength [$net getBTerms]]}]
}

proc center_of {instance} {
  set box [$instance getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc centroid {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Status counters, by query
# Counter registers keep their RTL names; tie cells named after a register have no D pin.
set parser_counters {}
set sample_counters {}
foreach instance [$block getInsts] {
  set name [$instance getName]
  if {[$instance findITerm D] eq "NULL" || [$instance findITerm CLK] eq "NULL"} {
    continue
  }
  if {[regexp {^u_config_parser\.(bad_beats|dropped_beats|rejected_commits|dropped_writes)\\\[[0-9]+\\\]\$} $name match counter]} {
    dict lappend parser_counters $counter $instance
  } elseif {[regexp {^(u_status\.tag_errors|u_space_stage\.collisions|u_frame_timer\.moves|u_frame_timer\.mismatches)\\\[[0-9]+\\\]\$} $name match counter]} {
    dict lappend sample_counters $counter $instance
  }
}
set expected {bad_beats 8 dropped_beats 8 rejected_commits 8 dropped_writes 8}
foreach {counter count} $expected {
  if {![dict exists $parser_counters $counter] || [llength [dict get $parser_counters $counter]] != $count} {
    error "eco: parser counter $counter not found with $count registers"
  }
}
set expected {u_status.tag_errors 8 u_space_stage.collisions 8 u_frame_timer.moves 8 u_frame_timer.mismatches 16}
foreach {counter count} $expected {
  if {![dict exists $sample_counters $counter] || [llength [dict get $sample_counters $counter]] != $count} {
    error "eco: counter $counter not found with $count registers"
  }
}

# Decode nets
# The CRC check, the opcode bits and config_beat come from the functional search over the release
# netlist. Of equal nets, the one with a free load slot nearest the parser's counters is taken.
set parser_center [centroid [lmap instance [concat {*}[dict values $parser_counters]] {center_of $instance}]]
proc decode_net {key want_polarity} {
  global decode_nets max_fanout parser_center
  set best ""
  set best_distance 1e9
  foreach entry $decode_nets($key) {
    lassign $entry name polarity
    if {$want_polarity ne "any" && $polarity != $want_polarity} {
      continue
    }
    set net [find_net $name]
    if {[sink_count $net] >= $max_fanout} {
      continue
    }
    set driver [$net getFirstOutput]
    set place $parser_center
    if {$driver ne "NULL"} {
      set place [center_of [$driver getInst]]
    }
    set gap [distance $place $parser_center]
    if {$gap < $best_distance} {
      set best [list $net $polarity]
      set best_distance $gap
    }
  }
  if {$best eq ""} {
    error "eco: no net for $key with a free load slot"
  }
  return $best
}

# Sites: fill runs that new cells may take
# Every row is full of fill. A new cell takes the fill cells under the nearest span that is wide
# enough and lies in the cell's region (or outside every region for a cell of none). The span's
# rest is filled again after legalization.
set regions {}
foreach region [$block getRegions] {
  set boxes {}
  foreach box [$region getBoundaries] {
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  dict set regions [$region getName] [list [lindex [$region getGroups] 0] $boxes]
}

proc region_at {x y} {
  global regions
  dict for {name value} $regions {
    foreach box [lindex $value 1] {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        return $name
      }
    }
  }
  return ""
}

set fill_masters $fill_cells
set fill_rows {}
foreach instance [$block getInsts] {
  if {[lsearch -exact $fill_masters [[$instance getMaster] getName]] >= 0} {
    set box [$instance getBBox]
    dict lappend fill_rows [$box yMin] [list [$box xMin] [$box xMax] $instance]
  }
}
dict for {row fills} $fill_rows {
  dict set fill_rows $row [lsort -integer -index 0 $fills]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
set removed_fill {}

# Stretches under signal wires on Metal1 and Metal2: a cell there would push those wires aside, and
# the cell is placed there only where no other span is near
set wired_rows {}
exec python3 $eco_dir/wired_sites.py --def $::env(RELEASE_DIR)/final.def --layers Metal1 Metal2 \
  --output $build_dir/wired_rows.tcl
source $build_dir/wired_rows.tcl

proc wired {row start end} {
  global wired_rows
  if {![dict exists $wired_rows $row]} {
    return 0
  }
  foreach stretch [dict get $wired_rows $row] {
    if {[lindex $stretch 0] < $end && [lindex $stretch 1] > $start} {
      return 1
    }
  }
  return 0
}

# Takes the fill under a span for a cell of width WIDTH nearest to X, Y (microns) in region
# REGION ("" for none) and returns the span's lower left corner in database units
proc take_site {x y width region {clear_of_wires 1}} {
  global fill_rows row_height site_width removed_fill block
  set target_x [database_units $x]
  set target_y [database_units $y]
  set best ""
  set best_cost 1e18
  dict for {row fills} $fill_rows {
    set row_cost [expr {abs($row + $row_height / 2 - $target_y)}]
    if {$row_cost > 8 * $row_height || $row_cost > $best_cost} {
      continue
    }
    set run_start ""
    set run_end ""
    set run {}
    foreach fill [concat $fills [list {-1 -1 NULL}]] {
      lassign $fill x0 x1 instance
      if {$run_start ne "" && $x0 == $run_end} {
        set run_end $x1
        lappend run $fill
        continue
      }
      # A run ended: take the part of it nearest the target that fits
      if {$run_start ne "" && $run_end - $run_start >= $width} {
        for {set start $run_start} {$start + $width <= $run_end} {incr start $site_width} {
          set cost [expr {$row_cost + abs($start + $width / 2 - $target_x)}]
          if {$cost >= $best_cost} {
            continue
          }
          if {$clear_of_wires && [wired $row [expr {$start - $site_width / 2}] [expr {$start + $width + $site_width / 2}]]} {
            continue
          }
          if {[region_at [expr {$start + 1}] [expr {$row + 1}]] ne $region
              || [region_at [expr {$start + $width - 1}] [expr {$row + 1}]] ne $region} {
            continue
          }
          set used {}
          foreach piece $run {
            lassign $piece p0 p1
            if {$p1 > $start && $p0 < $start + $width} {
              lappend used $piece
            }
          }
          set best [list $row $start $used]
          set best_cost $cost
        }
      }
      set run_start $x0
      set run_end $x1
      set run [list $fill]
    }
  }
  if {$best eq ""} {
    error "eco: no free span of [microns $width] um near $x $y in region '$region'"
  }
  lassign $best row start used
  set remaining {}
  foreach fill [dict get $fill_rows $row] {
    if {[lsearch -exact $used $fill] < 0} {
      lappend remaining $fill
    } else {
      lappend removed_fill [[lindex $fill 2] getName]
      odb::dbInst_destroy [lindex $fill 2]
    }
  }
  dict set fill_rows $row $remaining
  return [list $start $row]
}

# Places a new cell at the free span nearest X, Y in region REGION
set new_cells {}
set cells_on_wires 0
proc place_cell {instance x y region} {
  global regions row_orient new_cells cells_on_wires
  if {[catch {take_site $x $y [[$instance getMaster] getWidth] $region} span]} {
    set span [take_site $x $y [[$instance getMaster] getWidth] $region 0]
    incr cells_on_wires
  }
  $instance setOrient [dict get $row_orient [lindex $span 1]]
  $instance setLocation {*}$span
  $instance setPlacementStatus PLACED
  if {$region ne ""} {
    [lindex [dict get $regions $region] 0] addInst $instance
  }
  lappend new_cells $instance
}

proc new_cell {master name} {
  global block
  set instance [odb::dbInst_create $block [master_of $master] $name]
  if {$instance eq "NULL"} {
    error "eco: could not create $name"
  }
  return $instance
}

# Nets take the name of their driver and a suffix, since the netlists may not give a cell and a
# net one name
proc new_net {name} {
  global block
  return [odb::dbNet_create $block ${name}_net]
}

proc region_of {instance} {
  set group [$instance getGroup]
  if {$group eq "NULL"} {
    return ""
  }
  return [[$group getRegion] getName]
}

global_route -start_incremental
set snapshot {}
foreach instance [$block getInsts] {
  dict set snapshot [$instance getName] 1
}

# Clear register
# Its name is the one that synthesis gives the patched RTL's register, so that the equivalence
# checks match it. It hangs on a clk_d4 leaf of the parser's counters that has a free slot, with
# the reset and scan enable of those counters.
set clear_name ""
set netlist [open $::env(ECO_NETLIST)]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*sg13g2_\w+\s+\\?(u_config_parser\.clear_counters\$\S+)\s} $line match name]} {
    set clear_name $name
  }
}
close $netlist
if {$clear_name eq ""} {
  error "eco: the patched netlist has no register u_config_parser.clear_counters"
}
set clear_flop [new_cell $flop_master $clear_name]
set clear_place [list [expr {[lindex $parser_center 0] - 10}] [lindex $parser_center 1]]

proc free_pin_net {instances pin place} {
  global max_fanout
  set best ""
  set best_distance 1e9
  foreach instance $instances {
    set net [[$instance findITerm $pin] getNet]
    if {[sink_count $net] < $max_fanout && [distance [center_of $instance] $place] < $best_distance} {
      set best $net
      set best_distance [distance [center_of $instance] $place]
    }
  }
  if {$best eq ""} {
    error "eco: no $pin net with a free slot among [llength $instances] registers"
  }
  return $best
}

set parser_flops [concat {*}[dict values $parser_counters]]
set clock_net [free_pin_net $parser_flops CLK $clear_place]
set reset_net [free_pin_net $parser_flops RESET_B $clear_place]
set scan_enable_net [free_pin_net $parser_flops SCE $clear_place]
[$clear_flop findITerm CLK] connect $clock_net
[$clear_flop findITerm RESET_B] connect $reset_net
[$clear_flop findITerm SCE] connect $scan_enable_net
puts "eco: $clear_name on clock [$clock_net getName], reset [$reset_net getName], scan enable [$scan_enable_net getName]"

# Opcode 5 decode: good CRC, opcode 0101, a configuration beat
lassign [decode_net good any] good_net good_polarity
set beat92 [lindex [decode_net beat92 1] 0]
set beat93 [lindex [decode_net beat93 1] 0]
set beat94 [lindex [decode_net beat94 1] 0]
set beat95 [lindex [decode_net beat95 1] 0]
set config_net [lindex [decode_net config_beat 1] 0]
set low_bits [new_cell [expr {$good_polarity ? "sg13g2_nor2_1" : "sg13g2_nor3_1"}] ${eco_prefix}_opcode_low]
set high_bits [new_cell [expr {$good_polarity ? "sg13g2_and4_1" : "sg13g2_and3_1"}] ${eco_prefix}_opcode_high]
[$low_bits findITerm A] connect $beat95
[$low_bits findITerm B] connect $beat93
[$high_bits findITerm A] connect $beat94
[$high_bits findITerm B] connect $beat92
[$high_bits findITerm C] connect $config_net
if {$good_polarity} {
  [$high_bits findITerm D] connect $good_net
} else {
  [$low_bits findITerm C] connect $good_net
}
set low_net [new_net ${eco_prefix}_opcode_low]
set high_net [new_net ${eco_prefix}_opcode_high]
[$low_bits findITerm Y] connect $low_net
[$high_bits findITerm X] connect $high_net

# The decode feeds the clear register and holds bad_beats on a clear beat; two copies keep
# each within the fanout limit
set decode_cells {}
foreach copy {0 1} {
  set cell [new_cell sg13g2_and2_1 ${eco_prefix}_decode_$copy]
  [$cell findITerm A] connect $low_net
  [$cell findITerm B] connect $high_net
  set net [new_net ${eco_prefix}_decode_$copy]
  [$cell findITerm X] connect $net
  lappend decode_cells $cell
}
[$clear_flop findITerm D] connect [[[lindex $decode_cells 0] findITerm X] getNet]
set decode_place [centroid [list [center_of [[$config_net getFirstOutput] getInst]] [center_of [[$good_net getFirstOutput] getInst]]]]
place_cell $low_bits {*}$decode_place parser
place_cell $high_bits {*}$decode_place parser
foreach cell $decode_cells {
  place_cell $cell {*}$decode_place parser
}
place_cell $clear_flop {*}$clear_place parser

# Clears ahead of the counters' D pins
# A parser counter takes the clear on clk_d4; bad_beats also holds its value on a clear beat, which
# release 1.0 counted as a bad beat. The clk_smp counters take the clear on each of the four edges
# that the clear register is high, which ends at the parser's clear edge.
set clear_pins {}
set hold_index 0
foreach instance [concat $parser_flops [concat {*}[dict values $sample_counters]]] {
  set data_pin [$instance findITerm D]
  set old_net [$data_pin getNet]
  set base [string map {\\[ _ \\] _ . _ $ _} [$instance getName]]
  set region [region_of $instance]
  set place [center_of $instance]
  $data_pin disconnect
  set gate [new_cell $clear_gate_master ${eco_prefix}_gate_$base]
  set gate_net [new_net ${eco_prefix}_gate_$base]
  [$gate findITerm Y] connect $gate_net
  $data_pin connect $gate_net
  if {[string match {u_config_parser.bad_beats*} [$instance getName]]} {
    set mux [new_cell $hold_mux_master ${eco_prefix}_hold_$base]
    set mux_net [new_net ${eco_prefix}_hold_$base]
    [$mux findITerm A0] connect $old_net
    [$mux findITerm A1] connect [[$instance findITerm Q] getNet]
    [$mux findITerm S] connect [[[lindex $decode_cells [expr {$hold_index / 4}]] findITerm X] getNet]
    [$mux findITerm X] connect $mux_net
    [$gate findITerm B_N] connect $mux_net
    place_cell $mux {*}$place $region
    incr hold_index
  } else {
    [$gate findITerm B_N] connect $old_net
  }
  place_cell $gate {*}$place $region
  lappend clear_pins [list [$gate findITerm A] $region [center_of $gate]]
}
puts "eco: [llength $clear_pins] counter registers take the clear"

# Clear net
# Loads are grouped by region, eight to a leaf buffer at the group's centre, in x order. Trunk
# buffers run from the clear register to each region's leaves, outside every region, at most
# trunk_spacing apart, and each trunk buffer drives the next and its region's leaves.
set groups {}
foreach entry $clear_pins {
  lassign $entry pin region place
  dict lappend groups $region [list $pin $place]
}
set leaves {}
dict for {region members} $groups {
  set members [lsort -real -index {1 0} $members]
  set count [expr {([llength $members] + $max_fanout - 1) / $max_fanout}]
  for {set index 0} {$index < $count} {incr index} {
    set chunk [lrange $members [expr {$index * $max_fanout}] [expr {($index + 1) * $max_fanout - 1}]]
    set buffer [new_cell $leaf_buffer_master ${eco_prefix}_leaf_${region}_$index]
    set net [new_net ${eco_prefix}_leaf_${region}_$index]
    [$buffer findITerm X] connect $net
    foreach member $chunk {
      [lindex $member 0] connect $net
    }
    set place [centroid [lmap member $chunk {lindex $member 1}]]
    place_cell $buffer {*}$place $region
    dict lappend leaves $region [list $buffer $place]
  }
}

# Region order from the clear register eastwards
set clear_net [new_net ${eco_prefix}_clear]
[$clear_flop findITerm Q] connect $clear_net
set driver_net $clear_net
set driver_x [lindex $clear_place 0]

# The trunk runs in the channel between the lanes' top edge and the output buffers above it,
# since the band's rows stop at those SRAMs
set lane_top 0
set buffer_bottom 1e18
foreach instance [$block getInsts] {
  set box [$instance getBBox]
  if {[[$instance getMaster] getName] eq "cgt_lane"} {
    set lane_top [expr {max($lane_top, [$box yMax])}]
  } elseif {[string match {u_output_stage*.u_output_buffer.*} [$instance getName]] && [[$instance getMaster] isBlock]} {
    set buffer_bottom [expr {min($buffer_bottom, [$box yMin])}]
  }
}
if {$lane_top == 0 || $buffer_bottom == 1e18} {
  error "eco: lanes or output buffers not found"
}
set trunk_y [microns [expr {($lane_top + $buffer_bottom) / 2}]]
set trunk_index 0
set region_order [lsort -real -index 1 [lmap region [dict keys $leaves] {list $region [lindex [centroid [lmap leaf [dict get $leaves $region] {lindex $leaf 1}]] 0]}]]
foreach entry $region_order {
  lassign $entry region region_x
  # Repeaters up to the region's west edge
  set west [expr {1e9}]
  foreach box [lindex [dict get $regions $region] 1] {
    set west [expr {min($west, [microns [lindex $box 0]])}]
  }
  if {$region eq "parser"} {
    set west $driver_x
  }
  while {$west - $driver_x > $trunk_spacing} {
    set driver_x [expr {$driver_x + $trunk_spacing}]
    while {[region_at [database_units $driver_x] [database_units $trunk_y]] ne ""} {
      set driver_x [expr {$driver_x - 10.0}]
    }
    set buffer [new_cell $trunk_buffer_master ${eco_prefix}_trunk_$trunk_index]
    set net [new_net ${eco_prefix}_trunk_$trunk_index]
    [$buffer findITerm A] connect $driver_net
    [$buffer findITerm X] connect $net
    place_cell $buffer $driver_x $trunk_y ""
    if {[distance [center_of $buffer] [list $driver_x $trunk_y]] > 20.0} {
      error "eco: trunk buffer [$buffer getName] found no site near $driver_x $trunk_y"
    }
    set driver_net $net
    incr trunk_index
  }
  foreach leaf [dict get $leaves $region] {
    [[lindex $leaf 0] findITerm A] connect $driver_net
  }
  set east [expr {-1e9}]
  foreach box [lindex [dict get $regions $region] 1] {
    set east [expr {max($east, [microns [lindex $box 2]])}]
  }
  set driver_x [expr {$region eq "parser" ? $east : $region_x}]
}
foreach net [$block getNets] {
  if {[string match ${eco_prefix}_* [$net getName]] && [sink_count $net] > $max_fanout} {
    error "eco: [$net getName] has [sink_count $net] loads"
  }
}

# Scan: the clear register joins chain 9's clk_d4 section between the neighbours nearest to it,
# so the longest chain keeps its length
set chain_lines {}
set source [open $::env(RELEASE_DIR)/scan_chains.txt]
while {[gets $source line] >= 0} {
  lappend chain_lines $line
}
close $source
set best ""
set best_cost 1e9
set chain_name ""
for {set index 0} {$index < [llength $chain_lines] - 1} {incr index} {
  set line [lindex $chain_lines $index]
  if {[regexp {^chain (\d+) (\S+)} $line match chain_number scan_input]} {
    set chain_name $scan_input
  }
  set next [lindex $chain_lines [expr {$index + 1}]]
  if {$chain_name ne "scan_in\[9\]" || ![regexp {^flop (\S+) clk_d4$} $line match first] || ![regexp {^flop (\S+) clk_d4$} $next match second]} {
    continue
  }
  set first_instance [$block findInst $first]
  set second_instance [$block findInst $second]
  set cost [expr {[distance [center_of $first_instance] $clear_place] + [distance $clear_place [center_of $second_instance]] - [distance [center_of $first_instance] [center_of $second_instance]]}]
  if {$cost < $best_cost} {
    set best [list $index $first_instance $second_instance]
    set best_cost $cost
  }
}
if {$best eq ""} {
  error "eco: no clk_d4 section in chain 9"
}
lassign $best chain_index first_instance second_instance
set scan_net [[$second_instance findITerm SCD] getNet]
[$second_instance findITerm SCD] disconnect
[$clear_flop findITerm SCD] connect $scan_net
[$second_instance findITerm SCD] connect $clear_net
set chain_lines [linsert $chain_lines [expr {$chain_index + 1}] "flop [$clear_flop getName] clk_d4"]
set chain_file [open $build_dir/scan_chains.txt w]
set chain_name ""
foreach line $chain_lines {
  if {[regexp {^chain (\d+) (\S+) (\S+) (\d+)$} $line match number scan_input scan_output length] && $scan_input eq "scan_in\[9\]"} {
    set line "chain $number $scan_input $scan_output [expr {$length + 1}]"
  }
  puts $chain_file $line
}
close $chain_file
puts "eco: [$clear_flop getName] in chain 9 between [$first_instance getName] and [$second_instance getName]"

# Legalization with every other cell held
set held {}
foreach instance [$block getInsts] {
  if {[lsearch -exact $new_cells $instance] < 0 && [$instance getPlacementStatus] eq "PLACED"} {
    $instance setPlacementStatus LOCKED
    lappend held $instance
  }
}
detailed_placement
foreach instance $held {
  $instance setPlacementStatus PLACED
}
set moved 0
foreach instance $new_cells {
  puts "eco cell [$instance getName] [[$instance getMaster] getName] at [microns [lindex [$instance getLocation] 0]] [microns [lindex [$instance getLocation] 1]]"
}
puts "eco: [llength $new_cells] cells added, [llength $removed_fill] fill cells taken out, $cells_on_wires cells under signal wires"

# Nets whose pins changed are routed again
set touched {}
foreach instance $new_cells {
  foreach iterm [$instance getITerms] {
    if {[lsearch -exact {POWER GROUND} [$iterm getSigType]] < 0 && [$iterm getNet] ne "NULL"} {
      dict set touched [[$iterm getNet] getName] [$iterm getNet]
    }
  }
}
dict set touched [$scan_net getName] $scan_net
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set touched_file [open $report_dir/eco_touched_nets.txt w]
puts $touched_file [join [lsort [dict keys $touched]] "\n"]
close $touched_file
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt

# Refill, then route
filler_placement $fill_cells
check_placement
global_connect
require_supply_connections

# Every other net is held, so that the router makes way only on the nets of the change
set held_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $touched [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
detailed_route -bottom_routing_layer Metal1 -top_routing_layer $signal_layer_max \
  -output_drc $report_dir/eco_drc.rpt
foreach net $held_nets {
  $net setDoNotTouch 0
}
set antenna_count [check_antennas -report_file $report_dir/eco_antenna.rpt]
puts "eco: $antenna_count antenna violations after routing"

write_db $build_dir/6_eco.odb
