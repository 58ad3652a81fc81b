# Clock roots of the top
# Every register sees its clock 5.1 ns after the clock pin at the slow corner, in both modes, so the
# roots are padded here, on the trees that clock_tree_synthesis has just built. The functional
# padding goes ahead of the clk_smp multiplexer, where all three functional clocks share it, so that
# on-chip variation on it cancels on the paths between them. The divider registers are clocked
# straight from the clk_smp root, ahead of its tree, and are left out of the balance.
set pad_master sg13g2_buf_4
set insertion_target 5.1
set pad_corner slow

# Estimates at this stage against the routed and extracted layout (run record altair_cgt_route_1):
# the top's registers came out 0.25 to 0.33 ns later in three runs, and spread from 0.14 ns before
# their mean to 0.26 ns after it, so the padding aims 0.36 ns low, for a routed mean near 5.05 ns.
# In shift mode the registers behind the clk_d4 multiplexer came out 0.10 ns earlier than in
# functional mode, so that branch aims as much later. The lanes' clk_d4 registers came out 0.18 ns
# ahead of their clk_smp registers, against the lane's model, so each lane's clk_d4 pin gets one
# buffer more (the two pins may differ by 0.2 ns).
set routed_allowance 0.36
set scan_allowances {scan_d2 0.0 scan_d4 0.10}

set mux_smp [$block findInst u_clocking.u_mux_smp._1_]
set mux_d2 [$block findInst u_clocking.u_mux_d2._1_]
set mux_d4 [$block findInst u_clocking.u_mux_d4._1_]
foreach mux [list $mux_smp $mux_d2 $mux_d4] {
  if {$mux eq "NULL"} {
    error "roots: a clock multiplexer of u_clocking is missing"
  }
}
set mux_location [$mux_smp getLocation]
set pad_location [list [microns [lindex $mux_location 0]] [microns [lindex $mux_location 1]]]

# Latest arrival of a clock at a pin, midway between early and late
proc pin_latency {pin clock_name} {
  global pad_corner
  with_output_to_variable text {report_arrival -scene func_$pad_corner -digits 4 $pin}
  set found ""
  foreach {match early late} [regexp -all -inline "\\($clock_name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text] {
    set time [expr {($early + $late) / 2}]
    if {$found eq "" || $time > $found} {
      set found $time
    }
  }
  if {$found eq ""} {
    error "roots: no arrival of $clock_name at $pin"
  }
  return $found
}

proc mean_latency {clock_name} {
  global pad_corner
  set values [dict values [register_clock_latencies $clock_name func_$pad_corner]]
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Buffers in front of the given load pins until the clock at the first of them comes later by
# delay, to within half a buffer
proc pad {name load_pins clock_name delay} {
  global pad_master pad_location block
  if {$delay < -0.05} {
    error "roots: $name would need [format %.3f $delay] ns, and padding only adds"
  }
  set probe [lindex $load_pins 0]
  set start [pin_latency $probe $clock_name]
  set added 0.0
  set step 0.0
  set count 0
  while {$delay - $added > $step / 2} {
    if {$count >= 60} {
      error "roots: $name still [format %.3f [expr {$delay - $added}]] ns short after $count buffers"
    }
    insert_buffer -buffer_cell $pad_master -load_pins $load_pins -location $pad_location \
      -buffer_name ${name}_pad -net_name ${name}_pad
    incr count
    detailed_placement
    estimate_parasitics -placement
    set now [expr {[pin_latency $probe $clock_name] - $start}]
    set step [expr {$now - $added}]
    set added $now
  }

  # The last buffer sized to come nearest to the delay, since one buffer is 0.13 ns
  if {$count > 0} {
    set last [[[$block findITerm $probe] getNet] getFirstOutput]
    set last_name [[$last getInst] getName]
    set best_master ""
    set best_error ""
    foreach master {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1} {
      replace_cell $last_name $master
      estimate_parasitics -placement
      set error [expr {abs($delay - ([pin_latency $probe $clock_name] - $start))}]
      if {$best_error eq "" || $error < $best_error} {
        set best_error $error
        set best_master $master
      }
    }
    replace_cell $last_name $best_master
    estimate_parasitics -placement
    set added [expr {[pin_latency $probe $clock_name] - $start}]
  }
  puts [format "roots: %s padded by %.3f ns with %d buffers, %.3f asked" $name $added $count $delay]
}

proc output_net {instance} {
  foreach iterm [$instance getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "roots: [$instance getName] drives nothing"
}

proc loads_of {net {except {}}} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact $except [[$iterm getInst] getName]] < 0} {
      lappend pins [$iterm getName]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return $pins
}

# Tree buffers into the regions of their registers
# The legalizer keeps cells that belong to no region out of the regions, so a leaf buffer of the
# parser's registers was moved 100 um out of the parser's gap, and its registers came 0.4 ns late.
# A tree buffer whose loads all lie in one region joins it, leaves first and then their drivers.
set joined 0
set changed 1
while {$changed} {
  set changed 0
  foreach instance [$block getInsts] {
    if {![string match clkbuf_* [$instance getName]] || [$instance getGroup] ne "NULL"} {
      continue
    }
    set groups {}
    foreach iterm [$instance getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          set group [[$load getInst] getGroup]
          lappend groups [expr {$group eq "NULL" ? "none" : [$group getName]}]
        }
      }
    }
    set groups [lsort -unique $groups]
    if {[llength $groups] == 1 && $groups ne "none"} {
      [$block findGroup $groups] addInst $instance
      incr joined
      set changed 1
    }
  }
}
puts "roots: $joined tree buffers joined the regions of their registers"

# Measured on legal places, since the pads spread out from the multiplexers as they are legalized
detailed_placement

# Divider registers on the clk_smp root, and the spare flops kept for a fix to them
set dividers {}
foreach instance [$block getInsts] {
  foreach pattern $root_register_patterns {
    if {[string match $pattern [$instance getName]]} {
      lappend dividers [$instance getName]
    }
  }
}
if {[llength $dividers] != 4} {
  error "roots: expected four divider registers, found [llength $dividers]"
}
foreach instance [$block getInsts] {
  if {[string match spare_*_flop_root [$instance getName]]} {
    lappend dividers [$instance getName]
  }
}
puts "roots: [llength $dividers] registers on the clk_smp root: $dividers"
set smp_root [output_net $mux_smp]
foreach name $dividers {
  set clock_pin [[$block findInst $name] findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $smp_root
}
# Lanes' clk_d4 pins one buffer later, the buffer in the south strip under the pin
foreach instance [$block getInsts] {
  if {[[$instance getMaster] getName] eq "cgt_lane"} {
    set pin [$instance findITerm clk_d4]
    set box [$pin getBBox]
    insert_buffer -buffer_cell $pad_master -load_pins [list [$pin getName]] \
      -location [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {[$box yMin] - 8000}]]] \
      -buffer_name lane_clk_d4_pad -net_name lane_clk_d4_pad
  }
}
detailed_placement
estimate_parasitics -placement

# Trees evened out: the clk_smp tree behind the divider taps, each divided clock ahead of its
# multiplexer, until all three reach their registers as late as the latest of them
set latencies [dict create clk_smp [mean_latency clk_smp] clk_d2 [mean_latency clk_d2] clk_d4 [mean_latency clk_d4]]
puts [format "roots: trees at %.3f, %.3f and %.3f ns (clk_smp, clk_d2, clk_d4) before padding" \
  {*}[dict values $latencies]]
set latest [tcl::mathfunc::max {*}[dict values $latencies]]
pad smp_root [loads_of $smp_root $dividers] clk_smp [expr {$latest - [dict get $latencies clk_smp]}]
foreach {clock_name mux} [list clk_d2 $mux_d2 clk_d4 $mux_d4] {
  pad ${clock_name}_root [list [[$mux findITerm A0] getName]] clk_smp [expr {$latest - [dict get $latencies $clock_name]}]
}

# Shared functional padding ahead of the clk_smp multiplexer, up to the target
set latest [mean_latency clk_smp]
set functional_loads [list [[$mux_smp findITerm A0] getName]]
pad clk_smp_functional $functional_loads clk_smp [expr {$insertion_target - $routed_allowance - $latest}]

# scan_clk comes from the north edge and reaches the multiplexers earlier than the padded
# functional clock. It gets a padding of its own up to the clk_smp multiplexer, and the branches to
# the divided roots get as much more as the divider registers and their multiplexer take in
# functional mode.
set scan_port_net [[$block findBTerm scan_clk] getNet]
set scan_port_buffer [[lindex [$scan_port_net getITerms] 0] getInst]
if {[llength [$scan_port_net getITerms]] != 1 || ![regexp {^sg13g2_buf_} [[$scan_port_buffer getMaster] getName]]} {
  error "roots: scan_clk should drive one port buffer"
}
# That buffer drives about 1.7 mm down to the multiplexers, and a strong one makes the wire's delay
# depend little on the layer that the wire is routed on, which the estimates can only guess
replace_cell [$scan_port_buffer getName] sg13g2_buf_8
create_clock -name scan_probe -period 20.0 [get_ports scan_clk]
set_propagated_clock [get_clocks scan_probe]
estimate_parasitics -placement
set scan_loads {}
foreach mux [list $mux_smp $mux_d2 $mux_d4] {
  lappend scan_loads [[$mux findITerm A1] getName]
}
set functional_arrivals {}
foreach mux [list $mux_smp $mux_d2 $mux_d4] {
  lappend functional_arrivals [pin_latency [[$mux findITerm A0] getName] clk_smp]
}
pad scan_clk $scan_loads scan_probe [expr {[lindex $functional_arrivals 0] - [pin_latency [lindex $scan_loads 0] scan_probe]}]
foreach index {1 2} name {scan_d2 scan_d4} {
  set pin [lindex $scan_loads $index]
  pad $name [list $pin] scan_probe \
    [expr {[lindex $functional_arrivals $index] - [pin_latency $pin scan_probe] + [dict get $scan_allowances $name]}]
}
delete_clock [get_clocks scan_probe]

# The pads and the port buffer stay as they are through the repairs, which see the scan side as an
# unclocked path in functional mode
set kept [list [$scan_port_buffer getName]]
foreach instance [$block getInsts] {
  if {[string match *_pad* [$instance getName]]} {
    lappend kept [$instance getName]
  }
}
set_dont_touch [get_cells $kept]

# Figures at the slow corner; a lane's registers come its model's insertion after its clock pins
estimate_parasitics -placement
foreach clock_name {clk_smp clk_d2 clk_d4} {
  puts [format "roots: %s registers at %.3f ns mean" $clock_name [mean_latency $clock_name]]
}
foreach instance [$block getInsts] {
  if {[[$instance getMaster] getName] ne "cgt_lane"} {
    continue
  }
  foreach clock_name {clk_smp clk_d4} {
    puts [format "roots: %s/%s at %.3f ns" [$instance getName] $clock_name [pin_latency [$instance getName]/$clock_name $clock_name]]
  }
}
