source [file join [file dirname [info script]] settings.tcl]

load_stage 1_floorplan
set block [ord::get_db_block]

proc master_of {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no cell $name"
  }
  return $master
}

proc net_of {instance pin} {
  set iterm [$instance findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

# Net of a pin, made if the pin has none
proc net_on {instance pin} {
  set net [net_of $instance $pin]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$instance getName]_$pin"]
    [$instance findITerm $pin] connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# Removes a cell whose outputs drive nothing, and then its drivers if they drive nothing more
proc remove_if_unloaded {instance} {
  set inputs {}
  foreach iterm [$instance getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      return
    }
    if {[$iterm isInputSignal] && $net ne "NULL"} {
      lappend inputs $net
    }
  }
  foreach iterm [$instance getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      $iterm disconnect
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $instance
  foreach net $inputs {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      remove_if_unloaded [$driver getInst]
    }
  }
}

# Flops to mux-D scan flops of the same drive, in the same floorplan group; a used complement output
# gets an inverter, and a flop without reset a tie cell on its reset pin
set scan_enable [port_net scan_en]
set tie_high [master_of $tie_high_master]
set swapped 0
set inverters 0
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  set name [$master getName]
  if {![regexp {^sg13g2_dfrbpq?_([0-9]+)$} $name match drive]} {
    continue
  }
  set instance_name [$instance getName]
  set group [$instance getGroup]
  set nets {}
  foreach pin {D CLK RESET_B Q Q_N} {
    dict set nets $pin [net_of $instance $pin]
  }
  odb::dbInst_destroy $instance
  set scan_flop [odb::dbInst_create $block [master_of ${scan_flop_family}_$drive] $instance_name]
  foreach pin {D CLK RESET_B Q} {
    if {[dict get $nets $pin] ne "NULL"} {
      [$scan_flop findITerm $pin] connect [dict get $nets $pin]
    }
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  if {[dict get $nets RESET_B] eq "NULL"} {
    set tie [odb::dbInst_create $block $tie_high ${instance_name}_reset_tie]
    set tie_net [odb::dbNet_create $block ${instance_name}_reset]
    [$tie findITerm L_HI] connect $tie_net
    [$scan_flop findITerm RESET_B] connect $tie_net
  }
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  if {[dict get $nets Q_N] ne "NULL"} {
    set inverter [odb::dbInst_create $block [master_of sg13g2_inv_1] ${instance_name}_complement]
    [$inverter findITerm A] connect [net_on $scan_flop Q]
    [$inverter findITerm Y] connect [dict get $nets Q_N]
    incr inverters
  }
  incr swapped
}
puts "scan: $swapped flops swapped, $inverters complement inverters"

# Every flop must now be a scan flop
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL" && [$master findMTerm SCD] eq "NULL" && [$master findMTerm GATE] eq "NULL"} {
    error "flop [$instance getName] ([$master getName]) has no scan twin"
  }
}

# First placement, to stitch by location
global_placement -density $place_density

# Scan flops by clock, in the order of the clocks; a flop on no clock comes last
set flops_by_clock {}
set assigned {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach register [all_registers -clock $clock -cells -edge_triggered] {
    set instance [$block findInst [get_full_name $register]]
    if {$instance eq "NULL" || [[$instance getMaster] findMTerm SCD] eq "NULL" || [dict exists $assigned [$instance getName]]} {
      continue
    }
    dict set assigned [$instance getName] $clock_name
    dict lappend flops_by_clock $clock_name $instance
  }
}
foreach instance [$block getInsts] {
  if {[[$instance getMaster] findMTerm SCD] ne "NULL" && ![dict exists $assigned [$instance getName]]} {
    dict set assigned [$instance getName] none
    dict lappend flops_by_clock none $instance
  }
}

proc has_functional_reset {instance} {
  set net [[$instance findITerm RESET_B] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# Snake order: bands from the north edge down, alternately east and west
set band_height 30.0
proc snake_order {instances band_height} {
  set keyed {}
  foreach instance $instances {
    set box [$instance getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set band [expr {int(-$y / $band_height)}]
    set along [expr {$band % 2 == 0 ? $x : -$x}]
    lappend keyed [list $band $along $instance]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Chains split the snake over every scan flop into equal runs; inside a chain the flops are
# grouped by clock, so that the chain changes clock tree as few times as it can
set all_flops {}
dict for {clock_name instances} $flops_by_clock {
  lappend all_flops {*}$instances
}
set all_flops [snake_order $all_flops $band_height]
set chain_count [llength $scan_chain_ports]
set chain_length [expr {int(ceil(double([llength $all_flops]) / $chain_count))}]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lrange $all_flops [expr {$chain * $chain_length}] [expr {($chain + 1) * $chain_length - 1}]]
  set ordered {}
  dict for {clock_name instances} $flops_by_clock {
    foreach instance $members {
      if {[dict get $assigned [$instance getName]] eq $clock_name} {
        lappend ordered $instance
      }
    }
  }
  # Registers at the clock root run together, the dividers first: a divider's Q is a clock net that
  # hold repair leaves alone, so it must feed only another root register's scan input
  set root_flops {}
  set first_root -1
  foreach pattern $root_register_patterns {
    for {set position 0} {$position < [llength $ordered]} {incr position} {
      set instance [lindex $ordered $position]
      if {[string match $pattern [$instance getName]] && [lsearch -exact $root_flops $instance] < 0} {
        lappend root_flops $instance
        if {$first_root < 0 || $position < $first_root} {
          set first_root $position
        }
      }
    }
  }
  if {[llength $root_flops] > 0} {
    set others [lmap instance $ordered {expr {[lsearch -exact $root_flops $instance] < 0 ? $instance : [continue]}}]
    set first_root [llength [lmap instance [lrange $ordered 0 [expr {$first_root - 1}]] {expr {[lsearch -exact $root_flops $instance] < 0 ? $instance : [continue]}}]]
    set ordered [linsert $others $first_root {*}$root_flops]
  }

  # The chain's last flop drives scan_out in every mode, so it must be cleared by reset and must not
  # be a synchronizer's first stage: the nearest such flop from the end moves to the end. A flop
  # without a reset has its reset pin on a tie cell, from synthesis or from the swap above.
  set last [expr {[llength $ordered] - 1}]
  set position $last
  while {$position >= 0} {
    set instance [lindex $ordered $position]
    if {[has_functional_reset $instance] && ![string match $synchronizer_first_stage [$instance getName]]} {
      break
    }
    incr position -1
  }
  if {$position < 0} {
    error "chain $chain has no flop with a reset to end on"
  }
  set ordered [concat [lreplace $ordered $position $position] [list [lindex $ordered $position]]]
  lappend chains $ordered
}

# Stitching: scan_in to the first flop, each Q to the next SCD, a lockup latch wherever the clock
# changes, the last Q through a buffer to scan_out
set lockup [master_of $lockup_master]
set buffer [master_of $scan_buffer_master]
set chain_file [open $stitched_chain_file w]
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [lindex $scan_chain_ports $chain] scan_in scan_out
  set members [lindex $chains $chain]
  puts $chain_file "chain $chain $scan_in $scan_out [llength $members]"
  set previous_net [port_net $scan_in]
  set previous_clock ""
  set previous_flop NULL
  foreach instance $members {
    set clock_name [dict get $assigned [$instance getName]]
    if {$previous_flop ne "NULL" && $clock_name ne $previous_clock} {
      set latch_name scan_lockup_${chain}_$lockups
      set latch [odb::dbInst_create $block $lockup $latch_name]
      set tie [odb::dbInst_create $block $tie_high ${latch_name}_tie]
      set tie_net [odb::dbNet_create $block ${latch_name}_reset]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [net_of $previous_flop CLK]
      set latch_net [odb::dbNet_create $block ${latch_name}_q]
      [$latch findITerm Q] connect $latch_net
      set location [$previous_flop getLocation]
      $latch setLocation [lindex $location 0] [lindex $location 1]
      $latch setPlacementStatus PLACED
      $tie setLocation [lindex $location 0] [lindex $location 1]
      $tie setPlacementStatus PLACED
      puts $chain_file "lockup $latch_name $previous_clock"
      set previous_net $latch_net
      incr lockups
    }
    [$instance findITerm SCD] connect $previous_net
    set previous_net [net_on $instance Q]
    set previous_clock $clock_name
    set previous_flop $instance
    puts $chain_file "flop [$instance getName] $clock_name"
  }

  # scan_out: drop the constant that drove it
  set out_net [port_net $scan_out]
  foreach iterm [$out_net getITerms] {
    if {![$iterm isOutputSignal]} {
      error "scan output $scan_out has loads inside the block"
    }
    set driver [$iterm getInst]
    $iterm disconnect
    remove_if_unloaded $driver
  }
  set out_buffer [odb::dbInst_create $block $buffer scan_out_buffer_$chain]
  [$out_buffer findITerm A] connect $previous_net
  [$out_buffer findITerm X] connect $out_net
  set location [$previous_flop getLocation]
  $out_buffer setLocation [lindex $location 0] [lindex $location 1]
  $out_buffer setPlacementStatus PLACED
  puts $chain_file "end $chain"
}
close $chain_file
puts "scan: [llength $all_flops] flops in $chain_count chains, $lockups lockup latches"

# scan_en tree: runs of at most eight loads along the snake share a buffer at their middle, and
# so on up to the port
set fanout_limit 8
set tree_buffer [master_of sg13g2_buf_4]
set loads {}
foreach iterm [$scan_enable getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
set tree_level 0
set tree_buffers 0
while {[llength $loads] > $fanout_limit} {
  set loads [snake_order $loads $band_height]
  set next_loads {}
  for {set first 0} {$first < [llength $loads]} {incr first $fanout_limit} {
    set group [lrange $loads $first [expr {$first + $fanout_limit - 1}]]
    set name scan_enable_tree_${tree_level}_[expr {$first / $fanout_limit}]
    set tree_net [odb::dbNet_create $block $name]
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      set box [$iterm getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
      $iterm disconnect
      $iterm connect $tree_net
    }
    set tree_cell [odb::dbInst_create $block $tree_buffer $name]
    [$tree_cell findITerm X] connect $tree_net
    [$tree_cell findITerm A] connect $scan_enable
    $tree_cell setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $tree_cell setPlacementStatus PLACED
    lappend next_loads [$tree_cell findITerm A]
    incr tree_buffers
  }
  set loads $next_loads
  incr tree_level
}
puts "scan: scan_en tree of $tree_buffers buffers in $tree_level levels"

write_db $build_dir/2_scan.odb
