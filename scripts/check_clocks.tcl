# Clock insertion delay and skew, flat across the hierarchy, one mode and corner a session
source [file join [file dirname [file normalize [info script]]] flat_session.tcl]

# Targets of the specification; CLOCK_LIMITS tightens some for a test (name value ...)
set limits {
  insertion 5.1
  insertion_window 0.25
  skew_domain 0.7
  skew_between 0.5
  skew_between_in_lane 0.3
  skew_lane_ports 0.2
  dout_early 0.1
}
if {[info exists ::env(CLOCK_LIMITS)]} {
  foreach {name value} $::env(CLOCK_LIMITS) {
    if {![dict exists $limits $name] || $name eq "insertion"} {
      cannot_run clocks "CLOCK_LIMITS names '$name', which is no limit that a test may change"
    }
    if {![string is double -strict $value] || $value > [dict get $limits $name]} {
      cannot_run clocks "CLOCK_LIMITS sets $name to '$value', and may only tighten [dict get $limits $name]"
    }
    dict set limits $name $value
  }
}
set clocks [dict get {func {clk_smp clk_d2 clk_d4} shift {scan_clk}} $mode]

# The divider registers count on clk_smp at the root, ahead of the clk_d2 and clk_d4 trees, and
# drive only those roots, so they are no leaves of any tree. The spare flop clocked beside them at
# the root, for a later fix to the dividers, is left out with them.
set divider_patterns {u_clocking.divider_d2* u_clocking.divider_d4* u_clocking.hold_count* spare_*_flop_root}

# Clocks propagated through the tree, without the derates: the figures are the tree's own, and the
# 5% on-chip variation belongs to the flat timing
set_propagated_clock [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
if {!$tree_built} {
  puts "note: the $stage layout has no clock tree yet, so the figures below are those of unbuffered clock nets"
}
sta::worst_slack_cmd max
check_annotation "$mode $corner"

proc nanoseconds {seconds} {
  return [expr {$seconds * 1e9}]
}

# Latencies at a pin, in ns from each clock's source pin, as {clock {rise time fall time}}
proc arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] match clock marker]} {
        continue
      }
      set clock_edge [expr {$marker eq "^" ? "rise" : "fall"}]
      if {$clock_edge ne $edge} {
        continue
      }
      set time [nanoseconds [expr {[$path arrival] - [[lindex [get_clocks $clock] 0] time $clock_edge]}]]
      if {![dict exists $found $clock $edge] || $time > [dict get $found $clock $edge]} {
        dict set found $clock $edge $time
      }
    }
    $paths finish
  }
  return $found
}

proc latency {pin clock edge} {
  set found [arrivals $pin]
  if {[dict exists $found $clock $edge]} {
    return [dict get $found $clock $edge]
  }
  return ""
}

proc summary {values} {
  set sorted [lsort -real $values]
  set total 0.0
  foreach value $sorted {
    set total [expr {$total + $value}]
  }
  return [list [lindex $sorted 0] [expr {$total / [llength $sorted]}] [lindex $sorted end]]
}

proc is_divider {name} {
  global divider_patterns
  foreach pattern $divider_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Register clock pins with the clocks that reach them; SRAMs apart
set falling {}
foreach clock $clocks {
  foreach instance [all_registers -fall_clock $clock -edge_triggered -cells] {
    dict set falling [get_full_name $instance] $clock 1
  }
}
set latencies {}
foreach clock $clocks {
  dict set latencies $clock {}
}
set register_clock {}
set left_out {}
set sram_latencies {}
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set instance [get_full_name [$pin instance]]
  if {[is_divider $instance]} {
    lappend left_out $instance
    continue
  }
  set found [arrivals $pin]
  set reached 0
  foreach clock $clocks {
    set edge [expr {[dict exists $falling $instance $clock] ? "fall" : "rise"}]
    if {![dict exists $found $clock $edge]} {
      continue
    }
    incr reached
    set time [dict get $found $clock $edge]
    if {[string match RM_IHPSG13_* [get_property [$pin instance] ref_name]]} {
      dict lappend sram_latencies $clock $time
      continue
    }
    dict set latencies $clock [get_full_name $pin] $time
    dict set register_clock $instance [list $clock [get_full_name $pin]]
  }
  if {$reached == 0} {
    lappend unclocked [get_full_name $pin]
  }
}
set left_out [lsort -unique $left_out]
if {[llength $left_out] > 0} {
  puts "note: left out $left_out, because the divider registers and the root spare flop sit at the clock root ahead of the divided trees"
}

# The divider registers drive clock pins, each other and the forwarded clock ports alone. Scan data
# pins are shift paths, and an antenna diode on a clock net is no load that takes data. Their one
# input from leaf registers, the SYNC capture, is an ordinary clk_smp path in the flat timing.
if {$mode eq "func"} {
  set data_loads {}
  set leaf_sources {}
  foreach instance $left_out {
    foreach load [get_fanout -from [get_pins $instance/Q] -endpoints_only -flat] {
      if {[get_property $load is_port]} {
        if {[get_full_name $load] ni {clk_d2_out clk_d4_out}} {
          lappend data_loads [get_full_name $load]
        }
        continue
      }
      if {[get_property $load is_register_clock] || [get_property $load lib_pin_name] in {SCD SCE}} {
        continue
      }
      if {[string match sg13g2_antenna* [get_property [$load instance] ref_name]]} {
        continue
      }
      if {[get_full_name [$load instance]] ni $left_out} {
        lappend data_loads [get_full_name $load]
      }
    }
    foreach source [get_fanin -to [get_pins $instance/D] -startpoints_only -flat] {
      if {![get_property $source is_port] && [get_full_name [$source instance]] ni $left_out} {
        lappend leaf_sources [get_full_name [$source instance]]
      }
    }
  }
  set data_loads [lsort -unique $data_loads]
  verdict "divider fanout $corner" [expr {[llength $left_out] > 0 && [llength $data_loads] == 0}] \
    "[llength $left_out] divider registers, [llength $data_loads] data pins of other registers behind them [lrange $data_loads 0 4]"
  puts "note: divider inputs from leaf registers, timed in the flat timing: [lsort -unique $leaf_sources]"
}

# Every register has a clock in this mode
verdict "clocked registers $mode $corner" [expr {[llength $unclocked] == 0}] \
  "[dict size $register_clock] registers on [join $clocks {, }], [llength $unclocked] clock pins on none of them [lrange $unclocked 0 4]"

# Insertion delay, at every register; the target binds at slow
set low [expr {[dict get $limits insertion] - [dict get $limits insertion_window]}]
set high [expr {[dict get $limits insertion] + [dict get $limits insertion_window]}]
foreach clock $clocks {
  set times [dict values [dict get $latencies $clock]]
  if {[llength $times] == 0} {
    cannot_run clocks "$clock reaches no register"
  }
  lassign [summary $times] least mean most
  set detail [format "%d registers, %.3f to %.3f ns, mean %.3f ns" [llength $times] $least $most $mean]
  if {$corner eq "slow"} {
    set outside 0
    foreach time $times {
      if {$time < $low || $time > $high} {
        incr outside
      }
    }
    verdict "insertion $clock $corner" [expr {$outside == 0}] [format "%s, %d outside %.2f to %.2f ns" $detail $outside $low $high]
    if {$outside > 0} {
      set ranked [lsort -real -stride 2 -index 1 [dict get $latencies $clock]]
      puts "note: earliest $clock registers: [lrange $ranked 0 9]"
      puts "note: latest $clock registers: [lrange $ranked end-9 end]"
    }
  } else {
    puts "figure insertion $clock $corner: $detail (the target binds at slow)"
  }
}

# Skew within each domain
foreach clock $clocks {
  lassign [summary [dict values [dict get $latencies $clock]]] least mean most
  verdict "skew $clock $corner" [expr {$most - $least <= [dict get $limits skew_domain]}] \
    [format "%.3f ns, limit %.2f ns" [expr {$most - $least}] [dict get $limits skew_domain]]
}

# SRAM clock pins, reported beside the registers
dict for {clock times} $sram_latencies {
  lassign [summary $times] least mean most
  puts [format "figure SRAM clock pins on %s %s: %d, %.3f to %.3f ns (outside the skew targets, and held to their read data registers below)" $clock $corner [llength $times] $least $most]
}

# Registers on the SRAMs' read data
# The 512x32 read at slow leaves 0.63 ns for wire, skew and setup at the 125 MHz grade, so a DOUT
# register's clock may arrive at most dout_early before the clock pin of its macro's read port, and
# its D pin must sit on the DOUT net itself. Any cell between, a hold buffer included, fails. A read
# port whose DOUT reaches no register (the table ports' page copy, which writes the word back through
# the same port) is reported with the cells on its way and its endpoints.
proc wire_load_pins {pin} {
  set loads {}
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] eq "wire"} {
        lappend loads [[$edge to] pin]
      }
    }
    $edges finish
  }
  return $loads
}

proc tally {names} {
  set counts {}
  foreach name $names {
    dict incr counts $name
  }
  return [join [lmap {name count} $counts {format "%d %s" $count $name}] ", "]
}

# Functional data pin of a register; an SRAM's data input is an endpoint but no register
proc is_register_data {pin} {
  global register_data_pins
  if {[string match RM_IHPSG13_* [get_property [$pin instance] ref_name]]} {
    return 0
  }
  return [expr {[dict exists $register_data_pins [get_full_name $pin]] && [get_property $pin lib_pin_name] ni {SCD SCE}}]
}

set dout_table [file join $checks_dir clocks dout.$mode.$corner.tsv]
if {$mode eq "func"} {
  set register_data_pins {}
  foreach pin [all_registers -edge_triggered -data_pins] {
    dict set register_data_pins [get_full_name $pin] 1
  }
  set macros [get_cells -hierarchical -quiet -filter "ref_name =~ RM_IHPSG13_*"]
  if {[llength $macros] == 0} {
    cannot_run clocks "no SRAM macro in the flat design"
  }

  # Four macros in every lane and the four output buffers at the top
  set places {}
  foreach macro $macros {
    set place [lindex [split [get_full_name $macro] /] 0]
    dict incr places [expr {$place in $lane_instances ? $place : "top"}]
  }
  set expected [dict create top 4]
  foreach instance $lane_instances {
    dict set expected $instance 4
  }
  verdict "dout macros $corner" [expr {[lsort -stride 2 $places] eq [lsort -stride 2 $expected]}] \
    "[llength $macros] SRAM macros ([join [lmap {place count} [lsort -stride 2 $places] {format "%s %d" $place $count}] {, }]), 4 in every lane and 4 at the top expected"
  file mkdir [file dirname $dout_table]
  set table [open $dout_table w]
  puts $table "mode\tcorner\tmacro\tport\tclock\tclock_pin_ns\tregisters\tearliest_ns\tlatest_ns\tworst_early_ns\tthrough_logic\tcells_between\tother_endpoints"
  set dout_worst ""
  set dout_worst_macro ""
  set dout_ports 0
  set dout_registers 0
  foreach macro $macros {
    set macro_name [get_full_name $macro]
    set unused {}
    set macro_registers 0
    foreach port {A B} {
      set dout_pins {}
      foreach pin [get_pins -quiet -of_objects $macro -filter "direction == output"] {
        if {[string match ${port}_DOUT* [get_property $pin lib_pin_name]]} {
          lappend dout_pins $pin
        }
      }
      if {[llength $dout_pins] == 0} {
        cannot_run clocks "$macro_name has no ${port}_DOUT pins"
      }

      # Loads on each DOUT net
      set registers {}
      set pins_with_cells {}
      set loaded_pins 0
      foreach pin $dout_pins {
        set loads [wire_load_pins $pin]
        set counted 0
        foreach load $loads {
          if {[string match sg13g2_antenna* [get_property [$load instance] ref_name]]} {
            continue
          }
          set counted 1
          if {[is_register_data $load]} {
            dict set registers [get_full_name [$load instance]] 1
          } else {
            lappend pins_with_cells $pin
          }
        }
        incr loaded_pins $counted
      }
      if {$loaded_pins == 0} {
        lappend unused $port
        continue
      }
      incr dout_ports

      # What the pins with a cell on their net reach beyond it
      set through_logic {}
      set other_endpoints {}
      set cells_between {}
      foreach pin [lsort -unique $pins_with_cells] {
        foreach end [get_fanout -from $pin -endpoints_only -flat] {
          if {[get_property $end is_port]} {
            dict set other_endpoints [get_full_name $end] 1
          } elseif {[is_register_data $end]} {
            dict set through_logic [get_full_name [$end instance]] 1
          } else {
            dict set other_endpoints [get_full_name $end] 1
          }
        }
        foreach cell [get_fanout -from $pin -only_cells -flat] {
          if {[get_full_name $cell] ne $macro_name && ![dict exists $register_clock [get_full_name $cell]]} {
            dict set cells_between [get_full_name $cell] [get_property $cell ref_name]
          }
        }
      }
      set cell_kinds [tally [lsort [dict values $cells_between]]]

      # Clock arrivals, the read port's clock pin against each register's
      set clock_pin [get_pins $macro_name/${port}_CLK]
      set found [arrivals $clock_pin]
      if {[dict size $found] != 1 || ![dict exists $found [lindex [dict keys $found] 0] rise]} {
        cannot_run clocks "$macro_name/${port}_CLK has [dict size $found] functional clocks rising on it, one expected"
      }
      set clock [lindex [dict keys $found] 0]
      set pin_time [dict get $found $clock rise]
      set other_clock {}
      set offsets {}
      foreach register [dict keys $registers] {
        if {![dict exists $register_clock $register]} {
          cannot_run clocks "DOUT register $register of $macro_name has no clock"
        }
        lassign [dict get $register_clock $register] register_clock_name register_clock_pin
        if {$register_clock_name ne $clock} {
          lappend other_clock $register
          continue
        }
        lappend offsets [expr {[dict get $latencies $clock $register_clock_pin] - $pin_time}]
      }
      set count [dict size $registers]
      incr macro_registers $count
      incr dout_registers $count
      set earliest ""
      set latest ""
      set early ""
      if {$count > 0} {
        set detail [format "%d registers on %s, %s_CLK at %.3f ns" $count $clock $port $pin_time]
      } else {
        set detail [format "no register on %s (%s_CLK at %.3f ns)" $clock $port $pin_time]
      }
      if {[llength $offsets] > 0} {
        lassign [summary $offsets] earliest mean latest
        set early [expr {-$earliest}]
        append detail [format ", registers %+.3f to %+.3f ns from it, worst early arrival %.3f ns (limit %.3f ns)" \
          $earliest $latest $early [dict get $limits dout_early]]
        if {$dout_worst eq "" || $early > $dout_worst} {
          set dout_worst $early
          set dout_worst_macro "$macro_name $port"
        }
      }
      if {[llength $other_clock] > 0} {
        append detail ", [llength $other_clock] on another clock [lrange $other_clock 0 2]"
      }
      if {[dict size $cells_between] == 0} {
        append detail ", no cell between"
      } else {
        set delay_cells [llength [lsearch -all -glob [dict values $cells_between] sg13g2_dlygate*]]
        append detail ", [dict size $through_logic] registers through logic"
        if {[dict size $through_logic] > 0} {
          append detail " [lrange [lsort [dict keys $through_logic]] 0 2]"
        }
        append detail ", [dict size $other_endpoints] endpoints that are no registers"
        if {[dict size $other_endpoints] > 0} {
          append detail " [lrange [lsort [dict keys $other_endpoints]] 0 1]"
        }
        append detail ", [dict size $cells_between] cells on the way, $delay_cells of them hold delay cells"
      }
      set ok [expr {[dict size $through_logic] == 0 && [llength $other_clock] == 0 && ($early eq "" || $early <= [dict get $limits dout_early] + 1e-9)}]
      verdict "dout $macro_name $port $corner" $ok $detail
      puts $table [join [list $mode $corner $macro_name $port $clock [format %.3f $pin_time] $count \
        [expr {$earliest eq "" ? "" : [format %.3f $earliest]}] [expr {$latest eq "" ? "" : [format %.3f $latest]}] \
        [expr {$early eq "" ? "" : [format %.3f $early]}] [dict size $through_logic] $cell_kinds [dict size $other_endpoints]] "\t"]
    }
    if {[llength $unused] > 0} {
      puts "note: dout $macro_name: port [join $unused { and }] read data drives nothing"
    }
    if {$macro_registers == 0} {
      verdict "dout $macro_name registers $corner" 0 "no read port of the macro drives a register"
    }
  }
  close $table
  if {$dout_worst eq ""} {
    cannot_run clocks "no SRAM read data reaches a register"
  }
  puts [format "figure dout %s: %d macros, %d read ports, %d registers, worst early arrival %.3f ns at %s, table %s" \
    $corner [llength $macros] $dout_ports $dout_registers $dout_worst $dout_worst_macro $dout_table]
} else {
  puts "note: dout: checked in functional mode, where the read data is captured"
}

# Arrival at each lane's clock ports: mean over the pins inside the lane on the port's net
proc port_arrival {instance port clock} {
  set times {}
  foreach pin [get_pins -of_objects [get_nets $instance/$port]] {
    if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} {
      continue
    }
    set time [latency $pin $clock rise]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {[llength $times] == 0} {
    return ""
  }
  return [lindex [summary $times] 1]
}

set port_clocks {clk_smp clk_smp clk_d4 clk_d4}
if {$mode eq "shift"} {
  set port_clocks {clk_smp scan_clk clk_d4 scan_clk}
}
set ports {}
foreach instance $lane_instances {
  foreach {port clock} $port_clocks {
    set time [port_arrival $instance $port $clock]
    if {$time eq ""} {
      cannot_run clocks "$clock does not reach the pins behind $instance/$port"
    }
    dict set ports $instance $port $time
  }
}

# Between domains at registers that exchange data. Scan data pins are left out in functional mode,
# where scan_en holds every scan multiplexer on its functional input.
set pairs {}
foreach launch $clocks {
  foreach capture $clocks {
    if {$launch eq $capture} {
      continue
    }
    set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
      -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach path_end $ends {
      set end_pin [$path_end pin]
      if {[get_property $end_pin lib_pin_name] in {SCD SCE}} {
        continue
      }
      set end_instance [get_full_name [$end_pin instance]]
      if {![dict exists $register_clock $end_instance]} {
        continue
      }
      lassign [dict get $register_clock $end_instance] end_clock end_clock_pin
      foreach start [get_fanin -to $end_pin -startpoints_only -flat] {
        set start_instance [get_full_name [$start instance]]
        if {![dict exists $register_clock $start_instance]} {
          continue
        }
        lassign [dict get $register_clock $start_instance] start_clock start_clock_pin
        if {$start_clock ne $launch} {
          continue
        }
        dict set pairs "$launch $capture" "$start_clock_pin $end_clock_pin" 1
      }
    }
  }
}

foreach key [lsort [dict keys $pairs]] {
  lassign $key launch capture
  set worst 0.0
  set worst_pair ""
  set worst_in_lane 0.0
  set worst_lane_pair ""
  set lane_pairs 0
  foreach pair [dict keys [dict get $pairs $key]] {
    lassign $pair start end
    set start_time [dict get $latencies $launch $start]
    set end_time [dict get $latencies $capture $end]
    set skew [expr {abs($start_time - $end_time)}]
    if {$skew >= $worst} {
      set worst $skew
      set worst_pair $pair
    }

    # Inside one lane, each side counted from its own clock port
    set start_lane [lindex [split $start /] 0]
    set end_lane [lindex [split $end /] 0]
    if {$start_lane eq $end_lane && $start_lane in $lane_instances} {
      set start_port [dict get {clk_smp clk_smp clk_d4 clk_d4} $launch]
      set end_port [dict get {clk_smp clk_smp clk_d4 clk_d4} $capture]
      incr lane_pairs
      set inside [expr {abs(($start_time - [dict get $ports $start_lane $start_port]) - ($end_time - [dict get $ports $end_lane $end_port]))}]
      if {$inside >= $worst_in_lane} {
        set worst_in_lane $inside
        set worst_lane_pair $pair
      }
    }
  }
  verdict "skew $launch to $capture $corner" [expr {$worst <= [dict get $limits skew_between]}] \
    [format "%.3f ns over %d register pairs, limit %.2f ns (%s)" $worst [dict size [dict get $pairs $key]] [dict get $limits skew_between] $worst_pair]
  if {$lane_pairs > 0} {
    verdict "skew $launch to $capture in lanes $corner" [expr {$worst_in_lane <= [dict get $limits skew_between_in_lane]}] \
      [format "%.3f ns behind the lane ports over %d register pairs, limit %.2f ns (%s)" $worst_in_lane $lane_pairs [dict get $limits skew_between_in_lane] $worst_lane_pair]
  }
}
if {$mode eq "func" && [dict size $pairs] == 0} {
  cannot_run clocks "no register pairs exchange data between clk_smp, clk_d2 and clk_d4"
}

# The lanes' two clock ports
if {$mode eq "func"} {
  foreach instance $lane_instances {
    set smp [dict get $ports $instance clk_smp]
    set d4 [dict get $ports $instance clk_d4]
    verdict "lane ports $instance $corner" [expr {abs($smp - $d4) <= [dict get $limits skew_lane_ports]}] \
      [format "clk_smp %.3f ns, clk_d4 %.3f ns, apart %.3f ns, limit %.2f ns" $smp $d4 [expr {abs($smp - $d4)}] [dict get $limits skew_lane_ports]]
  }
  foreach port {clk_smp clk_d4} {
    set times [lmap instance $lane_instances {dict get $ports $instance $port}]
    lassign [summary $times] least mean most
    puts [format "figure lane ports %s %s: %.3f to %.3f ns over the four lanes" $port $corner $least $most]
  }
}

finish_checks "clocks $mode $corner"
