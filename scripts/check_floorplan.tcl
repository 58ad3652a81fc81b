# Floorplan and scan targets on a placed level: utilization, keep-outs, pins, macros, chains, layers
source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

set def_file ""
if {[info exists ::env(DEF_FILE)]} {
  set def_file $::env(DEF_FILE)
}
if {[info exists ::env(CHAIN_FILE)]} {
  set scan_chain_file $::env(CHAIN_FILE)
}

# Design
read_libraries
if {$def_file ne ""} {
  read_def $def_file
} else {
  read_db $build_dir/4_place.odb
}
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

set failures 0
proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "check: $name pass: $detail"
  } else {
    puts "check: $name FAIL: $detail"
    incr failures
  }
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6}]
}

# Targets of the specification
set targets_utilization {cgt_lane 53 altair_cgt 50}
set target_channel 40.0
set target_chains {cgt_lane 2 altair_cgt 2}
set fanout_limit 8
set first_stage_pattern {*first_stage*}

# Flow settings against the targets and the sign-off limits
set limits [read [open $repository/signoff/$level.limits.toml]]
if {![regexp {\[routing\][^\[]*top_layer *= *"([^"]+)"[^\[]*top_supply_layer *= *"([^"]+)"} $limits match limit_layer limit_supply_layer]} {
  error "no routing layers in signoff/$level.limits.toml"
}
verdict settings_utilization [expr {$utilization_target == [dict get $targets_utilization $level]}] "flow aims at $utilization_target%"
verdict settings_channel [expr {$macro_channel_min >= $target_channel}] "flow keeps $macro_channel_min um in front of macro pins"
verdict settings_layers [expr {$signal_layer_max eq $limit_layer && $supply_pin_layer eq $limit_supply_layer}] \
  "signals up to $signal_layer_max (limit $limit_layer), supply pins on $supply_pin_layer (limit $limit_supply_layer)"

# Instances by kind
set srams {}
set blocks {}
set cells {}
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  if {[lsearch -exact $sram_masters [$master getName]] >= 0} {
    lappend srams $instance
  } elseif {[$master isBlock]} {
    lappend blocks $instance
  } elseif {[$master isCore]} {
    lappend cells $instance
  }
}

# Placement status
set unplaced 0
foreach instance [concat $srams $blocks $cells] {
  if {![$instance isPlaced]} {
    incr unplaced
  }
}
verdict placed [expr {$unplaced == 0}] "$unplaced instances without a place"

# Utilization: cells and SRAMs over the core, less the lanes' footprints at the top
set cell_area 0.0
foreach instance $cells {
  set master [$instance getMaster]
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set sram_area 0.0
foreach instance $srams {
  set master [$instance getMaster]
  set sram_area [expr {$sram_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set block_area 0.0
foreach instance $blocks {
  set master [$instance getMaster]
  set block_area [expr {$block_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]] - $block_area}]
set utilization [expr {100.0 * ($cell_area + $sram_area) / $core_area}]
verdict utilization [expr {$utilization <= [dict get $targets_utilization $level]}] \
  [format "%.1f%% (cells %.0f um2, SRAMs %.0f um2, core %.0f um2), target %s%%" $utilization $cell_area $sram_area $core_area [dict get $targets_utilization $level]]

# Keep-outs: no cell within the halo of a macro or block
set intruders 0
foreach macro [concat $srams $blocks] {
  lassign [box_microns [$macro getBBox]] x0 y0 x1 y1
  lassign $macro_halo halo_x halo_y
  set keep_out [list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]]
  foreach instance $cells {
    if {[overlaps $keep_out [box_microns [$instance getBBox]]]} {
      incr intruders
    }
  }
}
verdict keep_outs [expr {$intruders == 0}] "$intruders cells inside a macro's halo of $macro_halo um"

# SRAM orientation and the channel in front of each pin edge; pins are on the bottom edge in R0
set core_box [box_microns $core]
foreach instance $srams {
  set name [$instance getName]
  set orientation [$instance getOrient]
  lassign [box_microns [$instance getBBox]] x0 y0 x1 y1
  if {$orientation eq "R0" || $orientation eq "MY"} {
    set channel [list $x0 [expr {$y0 - $target_channel}] $x1 $y0]
  } elseif {$orientation eq "MX" || $orientation eq "R180"} {
    set channel [list $x0 $y1 $x1 [expr {$y1 + $target_channel}]]
  } else {
    verdict orientation_$name 0 "$orientation turns the pin edge sideways"
    continue
  }
  verdict orientation_$name [expr {[lsearch -exact {R0 MX} $orientation] >= 0}] "$orientation"
  set clear [expr {[lindex $channel 1] >= [lindex $core_box 1] - 1e-6 && [lindex $channel 3] <= [lindex $core_box 3] + 1e-6}]
  foreach other [concat $srams $blocks] {
    if {$other ne $instance && [overlaps $channel [box_microns [$other getBBox]]]} {
      set clear 0
    }
  }
  verdict channel_$name $clear "$target_channel um free in front of the pin edge"
}

# Pins: side of each port
proc side_of {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [$bterm getBBox]
  if {[$box yMin] == [$die yMin]} {
    return south
  } elseif {[$box yMax] == [$die yMax]} {
    return north
  } elseif {[$box xMin] == [$die xMin]} {
    return west
  } elseif {[$box xMax] == [$die xMax]} {
    return east
  }
  return inside
}

proc pin_x {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# Bits of buses in order, bit 0 first
proc bits_of {names} {
  set ports {}
  foreach name $names {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set port [$bterm getName]
      if {$port eq $name} {
        lappend bits [list -1 $port]
      } elseif {[string first "$name\[" $port] == 0 && [regexp {\[([0-9]+)\]$} $port match index]} {
        lappend bits [list $index $port]
      }
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend ports [lindex $bit 1]
    }
  }
  return $ports
}

# Ports of a list stand west to east in its order
proc in_order {ports} {
  set previous -1e9
  foreach port $ports {
    set x [pin_x $port]
    if {$x <= $previous} {
      return 0
    }
    set previous $x
  }
  return 1
}

set signal_ports {}
foreach bterm [$block getBTerms] {
  if {[lsearch -exact {POWER GROUND} [$bterm getSigType]] < 0} {
    lappend signal_ports [$bterm getName]
  }
}

# Cells of some units inside a box: their count and how many lie outside
proc unit_inside {patterns box} {
  lassign $box x0 y0 x1 y1
  set total 0
  set outside 0
  foreach instance [[ord::get_db_block] getInsts] {
    if {![[$instance getMaster] isCore]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$instance getName]]} {
        incr total
        lassign [box_microns [$instance getBBox]] a0 b0 a1 b1
        if {$a0 < $x0 || $b0 < $y0 || $a1 > $x1 || $b1 > $y1} {
          incr outside
        }
        break
      }
    }
  }
  return [list $total $outside]
}

source [file join [file dirname [file normalize [info script]]] check_floorplan_$level.tcl]

# Pin layers: signal pins at most on the top signal layer, supply pins on the supply pin layer
set layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set wrong_layers {}
foreach bterm [$block getBTerms] {
  set supply [expr {[lsearch -exact {POWER GROUND} [$bterm getSigType]] >= 0}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply && $layer ne $supply_pin_layer} {
        lappend wrong_layers "[$bterm getName]:$layer"
      } elseif {!$supply && [lsearch -exact $layers $layer] > [lsearch -exact $layers $signal_layer_max]} {
        lappend wrong_layers "[$bterm getName]:$layer"
      }
    }
  }
}
verdict pin_layers [expr {[llength $wrong_layers] == 0}] "[llength $wrong_layers] pins on other layers [lrange $wrong_layers 0 4]"
set supply_pins 0
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm ne "NULL"} {
    incr supply_pins [llength [$bterm getBPins]]
  }
}
verdict supply_pins [expr {$supply_pins > 0}] "$supply_pins supply pin shapes on $supply_pin_layer"

# Scan chains from the chain list, traced through the netlist
proc is_buffer {instance} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$instance getMaster] getName]]
}
proc is_inverter {instance} {
  return [regexp {^sg13g2_inv_} [[$instance getMaster] getName]]
}

# Driver of the net on an input pin, past buffers and pairs of inverters: an output pin or a port;
# an odd number of inverters is reported as such
proc driver_of {pin} {
  set net [expr {[string match *dbNet* $pin] ? $pin : [$pin getNet]}]
  set inversions 0
  while {$net ne "NULL"} {
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      set source none
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          set source "port [$bterm getName]"
        }
      }
      break
    }
    set instance [$driver getInst]
    if {[is_buffer $instance]} {
      set net [[$instance findITerm A] getNet]
    } elseif {[is_inverter $instance]} {
      set net [[$instance findITerm A] getNet]
      incr inversions
    } else {
      set source "[$instance getName] [[$driver getMTerm] getName]"
      break
    }
  }
  if {$net eq "NULL"} {
    set source none
  }
  if {$inversions % 2 == 1} {
    return "inverted $source"
  }
  return $source
}

# Root of a clock pin, past buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        return "port [$bterm getName]"
      }
      return none
    }
    set instance [$driver getInst]
    set master [[$instance getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set net [[$instance findITerm A] getNet]
    } elseif {[regexp {^sg13g2_s?lgcp} $master]} {
      set net [[$instance findITerm CLK] getNet]
    } else {
      return "[$instance getName] [[$driver getMTerm] getName]"
    }
  }
  return none
}

if {![file exists $scan_chain_file]} {
  verdict scan_chain_file 0 "$scan_chain_file missing"
} else {
  set chain_lines [split [read [open $scan_chain_file]] "\n"]
  set chains {}
  set current ""
  foreach line $chain_lines {
    if {[regexp {^chain ([0-9]+) (\S+) (\S+) ([0-9]+)$} $line match index scan_in scan_out length]} {
      set current $index
      dict set chains $index [dict create scan_in $scan_in scan_out $scan_out length $length elements {}]
    } elseif {[regexp {^(flop|lockup) (\S+) (\S+)$} $line match kind name clock_name]} {
      dict with chains $current {
        lappend elements [list $kind $name]
      }
    } elseif {[regexp {^end ([0-9]+)$} $line match index]} {
      set current ""
    } elseif {[string trim $line] ne ""} {
      error "unread line in $scan_chain_file: $line"
    }
  }
  verdict scan_chain_count [expr {[dict size $chains] == [dict get $target_chains $level]}] \
    "[dict size $chains] chains, [dict get $target_chains $level] required"

  set chained {}
  dict for {index chain} $chains {
    set scan_in [dict get $chain scan_in]
    set scan_out [dict get $chain scan_out]
    set expected [lindex $scan_chain_ports $index]
    set faults {}
    if {$scan_in ne [lindex $expected 0] || $scan_out ne [lindex $expected 1]} {
      lappend faults "ports $scan_in $scan_out, required $expected"
    }
    set previous "port $scan_in"
    set previous_root ""
    set previous_kind ""
    set flops 0
    foreach element [dict get $chain elements] {
      lassign $element kind name
      set instance [$block findInst $name]
      if {$instance eq "NULL"} {
        lappend faults "$name missing"
        break
      }
      set input_pin [expr {$kind eq "flop" ? "SCD" : "D"}]
      set clock_pin [expr {$kind eq "flop" ? "CLK" : "GATE_N"}]
      set source [driver_of [$instance findITerm $input_pin]]
      if {$source ne $previous} {
        lappend faults "$name/$input_pin driven by $source, not by $previous"
      }
      set root [clock_root [$instance findITerm $clock_pin]]
      if {$kind eq "flop"} {
        incr flops
        if {[dict exists $chained $name]} {
          lappend faults "$name in two chains"
        }
        dict set chained $name $index
        if {$previous_root ne "" && $root ne $previous_root && $previous_kind ne "lockup"} {
          lappend faults "clock changes from $previous_root to $root at $name without a lockup latch"
        }
        set enable [driver_of [$instance findITerm SCE]]
        if {$enable ne "port scan_en"} {
          lappend faults "$name/SCE driven by $enable"
        }
      }
      set previous "$name Q"
      set previous_root $root
      set previous_kind $kind
    }
    set out_source none
    set out_bterm [$block findBTerm $scan_out]
    if {$out_bterm ne "NULL" && [$out_bterm getNet] ne "NULL"} {
      set out_source [driver_of [$out_bterm getNet]]
    }
    if {$out_source ne $previous} {
      lappend faults "$scan_out driven by $out_source, not by $previous"
    }
    set last [lindex [dict get $chain elements] end 1]
    if {[string match $first_stage_pattern $last]} {
      lappend faults "ends on the synchronizer stage $last"
    }
    if {$flops != [dict get $chain length]} {
      lappend faults "$flops flops listed, header says [dict get $chain length]"
    }
    verdict scan_chain_$index [expr {[llength $faults] == 0}] "$flops flops from $scan_in to $scan_out [lrange $faults 0 2]"
  }

  # Every register is a scan flop and sits in a chain
  set loose {}
  foreach instance $cells {
    set master [$instance getMaster]
    if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL" && [$master findMTerm GATE] eq "NULL"} {
      if {[$master findMTerm SCD] eq "NULL" || ![dict exists $chained [$instance getName]]} {
        lappend loose [$instance getName]
      }
    }
  }
  verdict scan_coverage [expr {[llength $loose] == 0}] "[dict size $chained] flops chained, [llength $loose] outside [lrange $loose 0 2]"

  # scan_en reaches its loads through a tree within the fanout limit
  set wide {}
  set pending [list [[$block findBTerm scan_en] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
        set instance [$iterm getInst]
        if {[is_buffer $instance] || [is_inverter $instance]} {
          lappend pending [[$instance getFirstOutput] getNet]
        }
      }
    }
    if {$loads > $fanout_limit} {
      lappend wide "[$net getName]:$loads"
    }
  }
  verdict scan_enable_tree [expr {[llength $wide] == 0}] "[llength $wide] nets over a fanout of $fanout_limit [lrange $wide 0 2]"
}

puts "check: $failures failures"
if {$failures > 0} {
  exit 1
}
