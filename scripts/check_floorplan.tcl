# Floorplan and scan targets on a placed level: utilization, keep-outs, pins, macros, chains, layers
source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

set def_file ""
if {[info exists ::env(DEF_FILE)]} {
  set def_file $::env(DEF_FILE)
}
if {[info exists ::env(CHAIN_FILE)]} {
  set scan_chain_file $::env(CHAIN_FILE)
}
# On the routed layout the utilization check judges the area, against its band
set check_stage place
if {[info exists ::env(FLOORPLAN_STAGE)]} {
  set check_stage $::env(FLOORPLAN_STAGE)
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
  } elseif {[$master isCore] && ![$master isFiller]} {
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
set utilization_detail [format "%.1f%% (cells %.0f um2, SRAMs %.0f um2, core %.0f um2), target %s%%" $utilization $cell_area \
  $sram_area $core_area [dict get $targets_utilization $level]]
if {$check_stage eq "place"} {
  verdict utilization [expr {$utilization <= [dict get $targets_utilization $level]}] $utilization_detail
} else {
  puts "note: utilization $utilization_detail on the $check_stage layout, judged by the utilization check"
}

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
        lappend elements [list $kind $name $clock_name]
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

  # scan_en reaches its loads through a tree within the fanout limit; antenna diodes are no loads
  set wide {}
  set pending [list [[$block findBTerm scan_en] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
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

# Spare cells
# A group is the cells named spare_AREA_N_KIND. Its gates, ties and diode follow the mix, with one
# flop or more; every tied input hangs on one of the group's ties with at most the fanout limit of
# loads, and the gate outputs are open. Every register has a whole group within the reach and a
# spare flop of its own tree within the reach, the divider registers at the clk_smp root counting
# as a tree of their own. Each spare flop hangs on its tree and sits in a chain between two
# registers of that tree.
set spare_reach_limit 250.0
set spare_mix {
  nand2_0 sg13g2_nand2_1 nand2_1 sg13g2_nand2_1 nor2_0 sg13g2_nor2_1 nor2_1 sg13g2_nor2_1
  inv_0 sg13g2_inv_1 inv_1 sg13g2_inv_1 a22oi sg13g2_a22oi_1 xnor2 sg13g2_xnor2_1
  a21oi sg13g2_a21oi_1 o21ai sg13g2_o21ai_1 buf2 sg13g2_buf_2
  tielo_0 sg13g2_tielo tielo_1 sg13g2_tielo tiehi_0 sg13g2_tiehi tiehi_1 sg13g2_tiehi diode sg13g2_antennanp
}
set spare_flop_kind sg13g2_sdfrbpq_1
set multiplexer_reach 30.0

# On a layout with a metal-only fix (SPARE_RULES=fix) a used spare gate follows its own rules:
# every input driven by logic or a tie, each tie within the fanout limit, its output loaded. The
# whole-group reach then reports what remains for the next fix.
set spare_rules base
if {[info exists ::env(SPARE_RULES)]} {
  set spare_rules $::env(SPARE_RULES)
}
if {$spare_rules ni {base fix}} {
  puts "check: spare_rules FAIL: SPARE_RULES is base or fix, not $spare_rules"
  exit 1
}

proc origin {instance} {
  lassign [$instance getLocation] x y
  return [list [microns $x] [microns $y]]
}
proc is_register {instance} {
  set master [$instance getMaster]
  return [expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL"}]
}
proc is_root_register {name} {
  global root_register_patterns
  foreach pattern $root_register_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set spare_groups {}
set spare_flops {}
set spare_area 0.0
foreach instance $cells {
  if {[regexp {^(spare_[a-z0-9]+_[0-9]+)_(.+)$} [$instance getName] match group kind]} {
    dict lappend spare_groups $group [list $kind $instance]
    set master [$instance getMaster]
    set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[string match flop_* $kind]} {
      lappend spare_flops $instance
    }
  }
}
verdict spare_groups [expr {[dict size $spare_groups] > 0}] \
  [format "%d groups, %d cells with %d flops, %.0f um2" [dict size $spare_groups] \
  [tcl::mathop::+ 0 {*}[lmap {group members} $spare_groups {llength $members}]] [llength $spare_flops] $spare_area]

# Whole groups, ties and open outputs
# A spare gate is used once an input leaves its group's ties or its output drives a net
proc spare_used {instance group} {
  foreach iterm [$instance getITerms] {
    if {[lsearch -exact {POWER GROUND} [$iterm getSigType]] >= 0 || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        return 1
      }
      continue
    }
    set tie 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [string match ${group}_tie* [[$other getInst] getName]]} {
        set tie 1
      }
    }
    if {!$tie} {
      return 1
    }
  }
  return 0
}
set used_groups {}
set used_gates {}
set used_faults {}
set incomplete {}
set tie_faults {}
set open_faults {}
set flop_faults {}
dict for {group members} $spare_groups {
  set kinds {}
  foreach member $members {
    lassign $member kind instance
    dict set kinds $kind [[$instance getMaster] getName]
  }
  foreach {kind master} $spare_mix {
    if {![dict exists $kinds $kind] || [dict get $kinds $kind] ne $master} {
      lappend incomplete "$group:$kind"
    }
  }
  set flops 0
  dict for {kind master} $kinds {
    if {[string match flop_* $kind]} {
      incr flops
      if {$master ne $spare_flop_kind} {
        lappend incomplete "$group:$kind:$master"
      }
    } elseif {![dict exists $spare_mix $kind]} {
      lappend incomplete "$group:$kind extra"
    }
  }
  if {$flops == 0} {
    lappend incomplete "$group:no flop"
  }
  foreach member $members {
    lassign $member kind instance
    if {[string match tie* $kind] || $kind eq "diode"} {
      continue
    }
    if {$spare_rules eq "fix" && ![string match flop_* $kind] && [spare_used $instance $group]} {
      dict set used_groups $group 1
      lappend used_gates [$instance getName]
      foreach iterm [$instance getITerms] {
        if {[lsearch -exact {POWER GROUND} [$iterm getSigType]] >= 0} {
          continue
        }
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {$net eq "NULL"} {
          lappend used_faults "[$instance getName]/$pin open"
          continue
        }
        set drivers 0
        set loads 0
        set tie ""
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            incr drivers
            if {[[[$other getInst] getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
              set tie [[$other getInst] getName]
            }
          } elseif {[$other isInputSignal]} {
            incr loads
          }
        }
        if {[$iterm isOutputSignal] && $loads == 0} {
          lappend used_faults "[$instance getName]/$pin drives nothing"
        } elseif {[$iterm isInputSignal] && $drivers != 1} {
          lappend used_faults "[$instance getName]/$pin has $drivers drivers"
        } elseif {$tie ne "" && $loads > $fanout_limit} {
          lappend used_faults "$tie with $loads loads"
        }
      }
      continue
    }
    foreach iterm [$instance getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[lsearch -exact {POWER GROUND} [$iterm getSigType]] >= 0} {
        continue
      }
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {[string match flop_* $kind]} {
          continue
        }
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          lappend open_faults "[$instance getName]/$pin"
        }
        continue
      }
      if {[string match flop_* $kind] && [lsearch -exact {CLK SCD SCE} $pin] >= 0} {
        continue
      }
      set wanted [expr {[string match flop_* $kind] ? ($pin eq "RESET_B" ? "tiehi" : "tielo") : "tie"}]
      set tie NULL
      set loads 0
      if {$net ne "NULL"} {
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set tie [$other getInst]
          } elseif {[$other isInputSignal]} {
            incr loads
          }
        }
      }
      if {$tie eq "NULL" || ![string match ${group}_$wanted* [$tie getName]]} {
        lappend tie_faults "[$instance getName]/$pin not on a $wanted cell of its group"
      } elseif {$loads > $fanout_limit} {
        lappend tie_faults "[$tie getName] with $loads loads"
      }
    }
  }
}
verdict spare_complete [expr {[llength $incomplete] == 0}] "[llength $incomplete] cells missing or out of the mix [lrange $incomplete 0 3]"
verdict spare_ties [expr {[llength $tie_faults] == 0}] \
  "every gate input, flop D and reset on a tie of its group with at most $fanout_limit loads; [llength [lsort -unique $tie_faults]] faults [lrange [lsort -unique $tie_faults] 0 3]"
verdict spare_outputs_open [expr {[llength $open_faults] == 0}] "[llength $open_faults] gate outputs drive a net [lrange $open_faults 0 3]"
if {$spare_rules eq "fix"} {
  verdict spare_used [expr {[llength $used_gates] > 0 && [llength $used_faults] == 0}] \
    "[llength $used_gates] used gates in [dict size $used_groups] groups, each input driven once and each tie within $fanout_limit loads; [llength $used_faults] faults [lrange $used_faults 0 3]"
}

# Trees: the clock root of each register, and the divider registers apart
proc tree_of {instance} {
  set root [clock_root [$instance findITerm CLK]]
  if {[is_root_register [$instance getName]] || [string match spare_*_flop_root [$instance getName]]} {
    return "root of $root"
  }
  return $root
}
set spare_names {}
foreach flop $spare_flops {
  dict set spare_names [$flop getName] [tree_of $flop]
}
set registers {}
foreach instance $cells {
  if {[is_register $instance] && ![dict exists $spare_names [$instance getName]]} {
    lappend registers [list [$instance getName] [tree_of $instance] {*}[origin $instance]]
  }
}

# Reach: every cell of some group, and a spare flop of the register's tree
set group_cells {}
dict for {group members} $spare_groups {
  if {![dict exists $used_groups $group]} {
    dict set group_cells $group [lmap member $members {origin [lindex $member 1]}]
  }
}
# A register named by the level's spare_double_patterns needs a second whole group within the reach.
if {![info exists spare_double_patterns]} {
  set spare_double_patterns {}
}
set no_group {}
set no_second_group {}
set double_count 0
set no_flop {}
set worst_group 0.0
set worst_second_group 0.0
set worst_flop 0.0
foreach register $registers {
  lassign $register name tree x y
  set distances {}
  dict for {group origins} $group_cells {
    set far 0.0
    foreach place $origins {
      set far [expr {max($far, abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y))}]
    }
    lappend distances $far
  }
  set distances [lsort -real $distances]
  set nearest [lindex $distances 0]
  set worst_group [expr {max($worst_group, $nearest)}]
  if {$nearest eq "" || $nearest > $spare_reach_limit} {
    lappend no_group $name
  }
  set double 0
  foreach pattern $spare_double_patterns {
    if {[string match $pattern $name]} {
      set double 1
    }
  }
  if {$double} {
    incr double_count
    set second [lindex $distances 1]
    if {$second eq "" || $second > $spare_reach_limit} {
      lappend no_second_group $name
    }
    if {$second ne ""} {
      set worst_second_group [expr {max($worst_second_group, $second)}]
    }
  }
  set nearest ""
  foreach flop $spare_flops {
    if {[dict get $spare_names [$flop getName]] ne $tree} {
      continue
    }
    lassign [origin $flop] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest eq "" || $nearest > $spare_reach_limit} {
    lappend no_flop "$name ($tree)"
  } else {
    set worst_flop [expr {max($worst_flop, $nearest)}]
  }
}
set reach_text [format "%d registers, %d without a whole group within %.0f um, farthest group %.1f um %s" \
  [llength $registers] [llength $no_group] $spare_reach_limit $worst_group [lrange $no_group 0 2]]
if {$spare_rules eq "fix"} {
  puts "note: spare reach that remains with the [dict size $used_groups] used groups left out: $reach_text"
} else {
  verdict spare_reach [expr {[llength $no_group] == 0}] $reach_text
}
if {[llength $spare_double_patterns] > 0} {
  if {$double_count == 0} {
    verdict spare_second_reach 0 "no register matches $spare_double_patterns"
  } else {
    verdict spare_second_reach [expr {[llength $no_second_group] == 0}] [format "%d registers of %s, %d without a second whole group within %.0f um, farthest second group %.1f um %s" \
      $double_count $spare_double_patterns [llength $no_second_group] $spare_reach_limit $worst_second_group [lrange $no_second_group 0 2]]
  }
}
verdict spare_flop_reach [expr {[llength $no_flop] == 0}] [format "%d registers without a spare flop of their tree within %.0f um, farthest %.1f um %s" \
  [llength $no_flop] $spare_reach_limit $worst_flop [lrange $no_flop 0 2]]

# Spare flops on their trees and between two registers of the same tree in a chain
set chain_neighbours {}
if {[info exists chains]} {
  dict for {index chain} $chains {
    set elements [dict get $chain elements]
    for {set position 0} {$position < [llength $elements]} {incr position} {
      lassign [lindex $elements $position] kind name clock_name
      if {[dict exists $spare_names $name]} {
        dict set chain_neighbours $name [list [lindex $elements [expr {$position - 1}]] [lindex $elements [expr {$position + 1}]] $clock_name]
      }
    }
  }
}
set clock_roots {}
foreach register $registers {
  set instance [$block findInst [lindex $register 0]]
  dict lappend clock_roots [lindex $register 1] [lindex $register 0]
}
foreach flop $spare_flops {
  set name [$flop getName]
  set tree [dict get $spare_names $name]
  regexp {_flop_(.+)$} $name match clock_name
  if {![dict exists $clock_roots $tree]} {
    lappend flop_faults "$name on $tree, which clocks no register"
  }
  if {![dict exists $chain_neighbours $name]} {
    lappend flop_faults "$name in no chain"
    continue
  }
  lassign [dict get $chain_neighbours $name] before after chain_clock
  if {$clock_name ne "root" && $chain_clock ne $clock_name} {
    lappend flop_faults "$name listed on $chain_clock"
  }
  foreach neighbour [list $before $after] {
    lassign $neighbour kind other
    if {$kind ne "flop" || [dict exists $spare_names $other]} {
      lappend flop_faults "$name next to [expr {$other eq "" ? "a chain end" : "$kind $other"}]"
      continue
    }
    set other_root [clock_root [[$block findInst $other] findITerm CLK]]
    if {$other_root ne [clock_root [$flop findITerm CLK]]} {
      lappend flop_faults "$name on [clock_root [$flop findITerm CLK]] next to $other on $other_root"
    }
  }
}
verdict spare_flops [expr {[llength $flop_faults] == 0}] \
  "[llength $spare_flops] spare flops on their trees between registers of the same tree [lrange $flop_faults 0 2]"

# Keep-outs: the span of each SRAM DOUT pin and its register, the lanes' port buffer rows, and the
# clock multiplexers with 30 um around them
set spare_keep_outs {}
foreach sram $srams {
  foreach iterm [$sram getITerms] {
    if {![string match *_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [box_microns [$iterm getBBox]] x0 y0 x1 y1
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [is_register [$load getInst]]} {
        lassign [box_microns [[$load getInst] getBBox]] a0 b0 a1 b1
        lappend spare_keep_outs [list "DOUT [$sram getName]" [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] \
          [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]]
      }
    }
  }
}
if {$level eq "cgt_lane"} {
  set row_step [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
  set port_rows {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [lsearch -exact {POWER GROUND} [$net getSigType]] >= 0} {
      continue
    }
    foreach iterm [$net getITerms] {
      set instance [$iterm getInst]
      if {![string match sg13g2_buf_* [[$instance getMaster] getName]]} {
        continue
      }
      lassign [box_microns [$instance getBBox]] x0 y0 x1 y1
      set row [expr {round(($y0 - [microns [$core yMin]]) / $row_step)}]
      if {[dict exists $port_rows $row]} {
        lassign [dict get $port_rows $row] a0 a1 count
        dict set port_rows $row [list [expr {min($a0, $x0)}] [expr {max($a1, $x1)}] [expr {$count + 1}]]
      } else {
        dict set port_rows $row [list $x0 $x1 1]
      }
    }
  }
  dict for {row span} $port_rows {
    lassign $span x0 x1 count
    if {$count >= 4} {
      set y0 [expr {[microns [$core yMin]] + $row * $row_step}]
      lappend spare_keep_outs [list "port buffer row $row" [list $x0 $y0 $x1 [expr {$y0 + $row_step}]]]
    }
  }
}
foreach instance $cells {
  if {[string match u_clocking.u_mux_* [$instance getName]]} {
    lassign [box_microns [$instance getBBox]] x0 y0 x1 y1
    lappend spare_keep_outs [list "clock multiplexer [$instance getName]" [list [expr {$x0 - $multiplexer_reach}] \
      [expr {$y0 - $multiplexer_reach}] [expr {$x1 + $multiplexer_reach}] [expr {$y1 + $multiplexer_reach}]]]
  }
}
set spare_intruders {}
dict for {group members} $spare_groups {
  foreach member $members {
    set box [box_microns [[lindex $member 1] getBBox]]
    foreach entry $spare_keep_outs {
      if {[overlaps $box [lindex $entry 1]]} {
        lappend spare_intruders "[[lindex $member 1] getName] in [lindex $entry 0]"
      }
    }
  }
}
verdict spare_keep_outs [expr {[llength $spare_intruders] == 0}] \
  "[llength $spare_intruders] spare cells in [llength $spare_keep_outs] keep-outs [lrange $spare_intruders 0 2]"

puts "check: $failures failures"
if {$failures > 0} {
  exit 1
}
