# Spare groups, sourced by the place stage after global placement with the functional constraints
# loaded. The groups go where they reach the most registers: candidate points on a lattice over the
# free core, named by the floorplan area they fall in, are taken in turn until every standard-cell
# register has a group within the planned reach. Each group then carries a flop of the clock that
# most of its registers use, and a second flop where a clock would otherwise have none in reach.

set block [ord::get_db_block]
set first_row [lindex [$block getRows] 0]
set site_width [microns [[$first_row getSite] getWidth]]
set row_height [microns [[$first_row getSite] getHeight]]
set core [$block getCoreArea]
set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]

proc box_of {object} {
  set box [$object getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc grow {box dx dy} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $dx}] [expr {$y0 - $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}]]
}

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

proc master_of {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no master $name"
  }
  return $master
}

proc origin_of {instance} {
  lassign [$instance getLocation] x y
  return [list [microns $x] [microns $y]]
}

# Registers by clock tree; the divider registers form a tree of their own at the clk_smp root
set registers {}
foreach clock [all_clocks] {
  foreach cell [all_registers -clock $clock -cells -edge_triggered] {
    set instance [$block findInst [get_full_name $cell]]
    if {$instance eq "NULL" || ![[$instance getMaster] isCore] || [dict exists $registers [$instance getName]]} {
      continue
    }
    set tree [get_name $clock]
    foreach pattern $root_register_patterns {
      if {[string match $pattern [$instance getName]]} {
        set tree root
      }
    }
    dict set registers [$instance getName] [list $tree {*}[origin_of $instance]]
  }
}
if {[dict size $registers] == 0} {
  error "spares: no registers found"
}
set register_names [dict keys $registers]
set trees [lsort -unique [lmap name $register_names {lindex [dict get $registers $name] 0}]]
puts "spares: [dict size $registers] registers on the trees $trees"

# Keep-outs
# The read data of an SRAM runs straight from each DOUT pin to its register, so the box that spans a
# pin and its register holds no spare cell. The registers still move in the repairs' legalization
# after this stage, so each box is planned with a margin of two rows around it: in the first release
# 3.0 build a lane register moved onto a spare tie that had cleared its box.
set dout_margin [expr {2 * $row_height}]
set keep_outs {}
foreach instance [$block getInsts] {
  if {[lsearch -exact $sram_masters [[$instance getMaster] getName]] < 0} {
    continue
  }
  set boxes 0
  foreach iterm [$instance getITerms] {
    if {![string match *_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [box_of $iterm] x0 y0 x1 y1
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [dict exists $registers [[$load getInst] getName]]} {
        lassign [box_of [$load getInst]] a0 b0 a1 b1
        lappend keep_outs [list "DOUT [$instance getName]" [grow [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] \
          [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]] $dout_margin $dout_margin]]
        incr boxes
      }
    }
  }
  puts "spares: keep-out of $boxes DOUT pins of [$instance getName] and their registers"
}

# Level's own areas and keep-outs
set spare_areas {}
source $flow_dir/spares_$level.tcl
foreach entry $keep_outs {
  if {![string match "DOUT *" [lindex $entry 0]]} {
    puts [format "spares: keep-out %s at %.1f %.1f %.1f %.1f" [lindex $entry 0] {*}[lindex $entry 1]]
  }
}

# Candidate points: a lattice over the core, where a group's rows clear the macros with their halos,
# every placement blockage and the keep-outs by a row and two sites, and stay in the core
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}
set obstacles {}
foreach instance [$block getInsts] {
  if {[[$instance getMaster] isBlock]} {
    lappend obstacles [grow [box_of $instance] {*}$macro_halo]
  }
}
foreach blockage [$block getBlockages] {
  lappend obstacles [box_of $blockage]
}
foreach entry $keep_outs {
  lappend obstacles [lindex $entry 1]
}

# Group shapes, tried in turn: rows of the set width, or where that does not fit, as narrow as a flop
set narrow_width [microns [[master_of $spare_flop_master] getWidth]]
set group_shapes [list [list $spare_row_width 3] [list $narrow_width 7]]
proc footprint {x y shape} {
  global row_height site_width
  lassign $shape width rows
  return [list [expr {$x - $width / 2 - 2 * $site_width}] [expr {$y - $row_height}] \
    [expr {$x + $width / 2 + 2 * $site_width}] [expr {$y + ($rows + 1) * $row_height}]]
}

lassign $core_box core_x0 core_y0 core_x1 core_y1
lassign $spare_lattice step_x step_rows
set step_y [expr {$step_rows * $row_height}]
set candidates {}
for {set y [expr {$core_y0 + $row_height}]} {$y <= $core_y1} {set y [expr {$y + $step_y}]} {
  for {set x $core_x0} {$x <= $core_x1} {set x [expr {$x + $step_x}]} {
    set fitting ""
    foreach shape $group_shapes {
      set box [footprint $x $y $shape]
      set free [expr {[lindex $box 0] >= $core_x0 && [lindex $box 1] >= $core_y0 && [lindex $box 2] <= $core_x1 \
        && [lindex $box 3] <= $core_y1}]
      foreach obstacle $obstacles {
        if {!$free} {
          break
        }
        if {[overlaps $box $obstacle]} {
          set free 0
        }
      }
      if {$free} {
        set fitting $shape
        break
      }
    }
    if {$fitting eq ""} {
      continue
    }
    lassign [footprint $x $y $fitting] fx0 fy0 fx1 fy1
    set reached {}
    foreach name $register_names {
      lassign [dict get $registers $name] tree rx ry
      if {max(abs($rx - $fx0), abs($rx - $fx1)) + max(abs($ry - $fy0), abs($ry - $fy1)) <= $spare_reach} {
        lappend reached $name
      }
    }
    if {[llength $reached] > 0} {
      lappend candidates [list $x $y $reached $fitting]
    }
  }
}
puts "spares: [llength $candidates] candidate points reach a register"

# Groups taken in turn: the point that reaches the most registers still short of groups, and of
# equal ones the point nearest to them. A register named by spare_double_patterns needs two whole
# groups in reach, since fixes have landed in its unit before. A chosen point is not taken again.
if {![info exists spare_double_patterns]} {
  set spare_double_patterns {}
}
set open_registers {}
set double_count 0
foreach name $register_names {
  set needed 1
  foreach pattern $spare_double_patterns {
    if {[string match $pattern $name]} {
      set needed 2
    }
  }
  if {$needed == 2} {
    incr double_count
  }
  dict set open_registers $name $needed
}
puts "spares: $double_count registers need two groups in reach"
set groups {}
while {[dict size $open_registers] > 0} {
  set best ""
  set best_score ""
  foreach candidate $candidates {
    lassign $candidate x y reached shape
    set count 0
    set distance 0.0
    foreach name $reached {
      if {[dict exists $open_registers $name]} {
        incr count
        lassign [dict get $registers $name] tree rx ry
        set distance [expr {$distance + abs($rx - $x) + abs($ry - $y)}]
      }
    }
    if {$count == 0} {
      continue
    }
    set score [expr {$count * 1.0e6 - $distance}]
    if {$best_score eq "" || $score > $best_score} {
      set best $candidate
      set best_score $score
    }
  }
  if {$best eq ""} {
    foreach name [dict keys $open_registers] {
      lassign [dict get $registers $name] tree rx ry
      puts [format "spares: no group in reach of %s (%s) at %.1f %.1f" $name $tree $rx $ry]
    }
    error "spares: [dict size $open_registers] registers have too few candidate points in reach: [lrange [dict keys $open_registers] 0 4]"
  }
  lassign $best x y reached shape
  foreach name $reached {
    if {[dict exists $open_registers $name]} {
      set needed [expr {[dict get $open_registers $name] - 1}]
      if {$needed > 0} {
        dict set open_registers $name $needed
      } else {
        dict unset open_registers $name
      }
    }
  }
  lappend groups [dict create x $x y $y reached $reached flops {} shape $shape]
  set candidates [lsearch -all -inline -not -exact $candidates $best]
}

# Flops: first the tree that most registers in reach use, then a second flop in the group that
# serves most of a tree's registers without one
proc tree_count {group tree} {
  global registers
  set count 0
  foreach name [dict get $group reached] {
    if {[lindex [dict get $registers $name] 0] eq $tree} {
      incr count
    }
  }
  return $count
}
for {set index 0} {$index < [llength $groups]} {incr index} {
  set group [lindex $groups $index]
  set best_tree ""
  set best_count -1
  foreach tree $trees {
    set count [tree_count $group $tree]
    if {$count > $best_count} {
      set best_tree $tree
      set best_count $count
    }
  }
  dict set group flops [list $best_tree]
  lset groups $index $group
}
foreach tree $trees {
  while 1 {
    set open {}
    foreach name $register_names {
      lassign [dict get $registers $name] register_tree rx ry
      if {$register_tree ne $tree} {
        continue
      }
      set served 0
      foreach group $groups {
        if {[lsearch -exact [dict get $group flops] $tree] >= 0 && [lsearch -exact [dict get $group reached] $name] >= 0} {
          set served 1
          break
        }
      }
      if {!$served} {
        lappend open $name
      }
    }
    if {[llength $open] == 0} {
      break
    }
    set best_index -1
    set best_count 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      set group [lindex $groups $index]
      if {[lsearch -exact [dict get $group flops] $tree] >= 0} {
        continue
      }
      set count 0
      foreach name $open {
        if {[lsearch -exact [dict get $group reached] $name] >= 0} {
          incr count
        }
      }
      if {$count > $best_count} {
        set best_index $index
        set best_count $count
      }
    }
    if {$best_index < 0} {
      error "spares: [llength $open] registers of $tree have no group in reach: [lrange $open 0 4]"
    }
    set group [lindex $groups $best_index]
    dict lappend group flops $tree
    lset groups $best_index $group
  }
}

# Names: spare_AREA_N, numbered in each area from the south-west
proc area_of {x y} {
  global spare_areas
  foreach {name box} $spare_areas {
    if {[inside $x $y $box]} {
      return $name
    }
  }
  return core
}
set named {}
foreach group [lsort -command {apply {{a b} {
  set order [expr {[dict get $a y] < [dict get $b y] - 1e-6 ? -1 : ([dict get $a y] > [dict get $b y] + 1e-6 ? 1 : 0)}]
  if {$order == 0} {
    set order [expr {[dict get $a x] < [dict get $b x] ? -1 : 1}]
  }
  return $order
}}} $groups] {
  set area [area_of [dict get $group x] [dict get $group y]]
  set number [llength [lsearch -all -exact [lmap item $named {dict get $item area}] $area]]
  dict set group area $area
  dict set group name spare_${area}_$number
  lappend named $group
}
set groups $named

# Clock net of each tree, from one of its registers
set tree_clock_nets {}
foreach name $register_names {
  set tree [lindex [dict get $registers $name] 0]
  if {![dict exists $tree_clock_nets $tree]} {
    dict set tree_clock_nets $tree [[[$block findInst $name] findITerm CLK] getNet]
  }
}

# Cells of each group, in rows of about the set width from the group's point upward, every inserted
# input on one of the group's ties
set spare_gate_inputs {
  sg13g2_nand2_1 {A high B high} sg13g2_nor2_1 {A low B low} sg13g2_inv_1 {A low}
  sg13g2_a22oi_1 {A1 high A2 low B1 high B2 low} sg13g2_xnor2_1 {A low B low}
  sg13g2_a21oi_1 {A1 high A2 high B1 high} sg13g2_o21ai_1 {A1 high A2 high B1 high} sg13g2_buf_2 {A low}
}

set spare_flops {}
set kept {}
set kept_nets {}
set cell_area 0.0
set cell_count 0
foreach group $groups {
  set name [dict get $group name]
  set x0 [dict get $group x]
  set y0 [dict get $group y]

  # Cells and the inputs they tie, flops first
  set cells {}
  foreach tree [dict get $group flops] {
    lappend cells [list ${name}_flop_$tree $spare_flop_master {D low RESET_B high} $tree]
  }
  foreach {suffix master} $spare_gates {
    lappend cells [list ${name}_$suffix $master [dict get $spare_gate_inputs $master] ""]
  }
  foreach {suffix master} $spare_ties {
    lappend cells [list ${name}_$suffix $master {} ""]
  }
  lappend cells [list ${name}_diode $spare_diode_master {} ""]

  # Rows: west to east, then the row above
  set row_width [lindex [dict get $group shape] 0]
  set y [expr {$core_y0 + round(($y0 - $core_y0) / $row_height) * $row_height}]
  set x_start [expr {$core_x0 + round(($x0 - $row_width / 2 - $core_x0) / $site_width) * $site_width}]
  set x $x_start
  set instances {}
  foreach cell $cells {
    lassign $cell cell_name master_name ties tree
    set master [master_of $master_name]
    set width [microns [$master getWidth]]
    if {$x > $x_start && $x + $width > $x_start + $row_width + 1e-6} {
      set x $x_start
      set y [expr {$y + $row_height}]
    }
    set instance [odb::dbInst_create $block $master $cell_name]
    $instance setLocation [database_units $x] [database_units $y]
    $instance setPlacementStatus PLACED
    set x [expr {$x + $width}]
    dict set instances $cell_name $instance
    set cell_area [expr {$cell_area + $width * $row_height}]
    incr cell_count
  }

  # Ties: each input on the less loaded tie of its level
  set tie_loads {tielo_0 0 tielo_1 0 tiehi_0 0 tiehi_1 0}
  set tie_nets {}
  foreach tie {tielo_0 tielo_1 tiehi_0 tiehi_1} {
    set net [odb::dbNet_create $block ${name}_$tie]
    [[dict get $instances ${name}_$tie] findITerm [expr {[string match tielo* $tie] ? "L_LO" : "L_HI"}]] connect $net
    dict set tie_nets $tie $net
    lappend kept_nets ${name}_$tie
  }
  foreach cell $cells {
    lassign $cell cell_name master_name ties tree
    foreach {pin tie_level} $ties {
      set prefix [expr {$tie_level eq "low" ? "tielo" : "tiehi"}]
      set tie ${prefix}_0
      if {[dict get $tie_loads ${prefix}_1] < [dict get $tie_loads $tie]} {
        set tie ${prefix}_1
      }
      if {[dict get $tie_loads $tie] >= $spare_tie_fanout} {
        error "spares: $name has more $tie_level inputs than its two ties may carry"
      }
      [[dict get $instances $cell_name] findITerm $pin] connect [dict get $tie_nets $tie]
      dict incr tie_loads $tie
    }
    if {$tree ne ""} {
      [[dict get $instances $cell_name] findITerm CLK] connect [dict get $tree_clock_nets $tree]
      lappend spare_flops [list $cell_name $tree $x0 $y0]
    } else {
      lappend kept $cell_name
    }
  }

  # A group whose point lies in a region joins the region's group, since the legalizer keeps other
  # cells out of a region
  set region_name ""
  foreach region [$block getRegions] {
    foreach boundary [$region getBoundaries] {
      if {[inside $x0 $y0 [box_microns $boundary]]} {
        set region_name [$region getName]
      }
    }
  }
  if {$region_name ne ""} {
    set region_group [$block findGroup $region_name]
    dict for {cell_name instance} $instances {
      $region_group addInst $instance
    }
  }
  dict set group region $region_name
  puts [format "spares: %s at (%.1f, %.1f)%s, %d registers in reach, flops %s, tie loads %s" $name $x0 $y0 \
    [expr {$region_name eq "" ? "" : " in region $region_name"}] [llength [dict get $group reached]] \
    [join [dict get $group flops] ", "] [dict values $tie_loads]]
}
set_dont_touch [get_cells $kept]
set_dont_touch [get_nets $kept_nets]

# Scan: each spare flop goes between two registers of its own tree that follow each other in a
# chain, so that it needs no lockup latch; the root flop counts as clk_smp, whose root it shares.
# The chains stay within one flop of each other.
set chain_lines [split [read [open $stitched_chain_file]] "\n"]
set chains {}
set current ""
foreach line $chain_lines {
  if {[regexp {^chain ([0-9]+) (\S+) (\S+) ([0-9]+)$} $line match index scan_in scan_out length]} {
    set current $index
    dict set chains $index [dict create scan_in $scan_in scan_out $scan_out elements {}]
  } elseif {[regexp {^(flop|lockup) (\S+) (\S+)$} $line match kind element_name clock_name]} {
    dict with chains $current {
      lappend elements [list $kind $element_name $clock_name]
    }
  } elseif {[regexp {^end ([0-9]+)$} $line]} {
    set current ""
  } elseif {[string trim $line] ne ""} {
    error "spares: unread line in $stitched_chain_file: $line"
  }
}

proc chain_flops {chain} {
  return [llength [lsearch -all -index 0 [dict get $chain elements] flop]]
}

set total [llength $spare_flops]
dict for {index chain} $chains {
  incr total [chain_flops $chain]
}
set chain_limit [expr {($total + [dict size $chains] - 1) / [dict size $chains]}]
set spare_names [lmap item $spare_flops {lindex $item 0}]

# Nearest free place for a spare flop in each chain with room: chain, distance and position
proc nearest_places {item} {
  global chains chain_limit spare_names block registers
  lassign $item flop_name tree x0 y0
  set chain_clock [expr {$tree eq "root" ? "clk_smp" : $tree}]
  set places {}
  dict for {index chain} $chains {
    if {[chain_flops $chain] >= $chain_limit} {
      continue
    }
    set elements [dict get $chain elements]
    set best ""
    for {set position 0} {$position < [llength $elements] - 1} {incr position} {
      lassign [lindex $elements $position] kind element_name clock_name
      lassign [lindex $elements [expr {$position + 1}]] next_kind next_name next_clock
      if {$kind ne "flop" || $next_kind ne "flop" || $clock_name ne $chain_clock || $next_clock ne $chain_clock} {
        continue
      }
      if {[lsearch -exact $spare_names $element_name] >= 0 || [lsearch -exact $spare_names $next_name] >= 0} {
        continue
      }
      # Root registers are a tree of their own within clk_smp's chain runs
      if {![dict exists $registers $element_name] || ![dict exists $registers $next_name]
          || [lindex [dict get $registers $element_name] 0] ne $tree || [lindex [dict get $registers $next_name] 0] ne $tree} {
        continue
      }
      lassign [origin_of [$block findInst $element_name]] ex ey
      set distance [expr {abs($ex - $x0) + abs($ey - $y0)}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $index $distance $position $chain_clock]
      }
    }
    if {$best ne ""} {
      lappend places $best
    }
  }
  return [lsort -real -index 1 $places]
}

# The flop that would lose most by waiting goes first: the one whose nearest place is furthest
# ahead of its nearest place in any other chain
set unplaced $spare_flops
while {[llength $unplaced] > 0} {
  set best ""
  set best_regret ""
  foreach item $unplaced {
    set places [nearest_places $item]
    if {[llength $places] == 0} {
      error "spares: no place between two registers of one tree for [lindex $item 0]"
    }
    set regret [expr {[llength $places] > 1 ? [lindex $places 1 1] - [lindex $places 0 1] : 1e9}]
    if {$best_regret eq "" || $regret > $best_regret} {
      set best_regret $regret
      lassign [lindex $places 0] index distance position chain_clock
      set best [list $distance $index $position $item $chain_clock]
    }
  }
  lassign $best distance index position item chain_clock
  set flop_name [lindex $item 0]
  set unplaced [lsearch -all -inline -not -exact $unplaced $item]
  set chain [dict get $chains $index]
  set elements [dict get $chain elements]
  set previous [$block findInst [lindex $elements $position 1]]
  set next [$block findInst [lindex $elements [expr {$position + 1}] 1]]
  set flop [$block findInst $flop_name]

  set scan_net [[$next findITerm SCD] getNet]
  [$next findITerm SCD] disconnect
  [$flop findITerm SCD] connect $scan_net
  set flop_net [odb::dbNet_create $block ${flop_name}_q]
  [$flop findITerm Q] connect $flop_net
  [$next findITerm SCD] connect $flop_net
  [$flop findITerm SCE] connect [[$previous findITerm SCE] getNet]

  dict set chain elements [linsert $elements [expr {$position + 1}] [list flop $flop_name $chain_clock]]
  dict set chains $index $chain
  puts [format "spares: %s in chain %d after %s, %.0f um away" $flop_name $index [$previous getName] $distance]
}

# Final chain list
set chain_file [open $scan_chain_file w]
dict for {index chain} $chains {
  puts $chain_file "chain $index [dict get $chain scan_in] [dict get $chain scan_out] [chain_flops $chain]"
  foreach element [dict get $chain elements] {
    puts $chain_file [join $element " "]
  }
  puts $chain_file "end $index"
}
close $chain_file

set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
if {$level eq "altair_cgt"} {
  foreach instance [$block getInsts] {
    if {[[$instance getMaster] isBlock] && [lsearch -exact $sram_masters [[$instance getMaster] getName]] < 0} {
      set core_area [expr {$core_area - [microns [[$instance getMaster] getWidth]] * [microns [[$instance getMaster] getHeight]]}]
    }
  }
}
puts [format "spares: %d groups, %d cells with %d flops, %.0f um2, %.2f points of utilization; chains %s" \
  [llength $groups] $cell_count [llength $spare_flops] $cell_area [expr {100.0 * $cell_area / $core_area}] \
  [join [lmap index [dict keys $chains] {chain_flops [dict get $chains $index]}] ", "]]
