# Clock roots evened out on the routed layout
# The routed roots move by up to 0.2 ns against the tree stage's estimates, which that stage cannot
# foresee (run record altair_cgt_route_1). Here each branch of the trees is measured on extracted
# wires, and the padding of its root is changed until the branch's registers centre on the target
# at the slow corner, in both modes. Only the pads and their nets change, and those nets are routed
# again incrementally.
set insertion_target 5.1
set insertion_window 0.25
# Six rounds, the last of which only measures: the lanes' clk_smp pads below can come in the third,
# after the roots' last large moves, and the roots then get rounds more to centre on them
set rounds 6
# A branch spread over 0.47 ns, as in release 3.3's builds, fits the 0.5 ns window only within
# 0.015 ns of the target, so branches are centred to 0.01 ns and may take one round more
set tolerance 0.01
# Rerouting a changed pad net moved its branch by up to 0.07 ns more or less than the estimate (the
# release 3.3 build), and the scan_clk padding swung by 0.03 ns either side of the target from round
# to round, so the rounds stop once every branch lies this far inside both ends of the window
set window_margin 0.04
set step_master sg13g2_buf_4
set pad_masters {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set divider_patterns [concat $root_register_patterns spare_*_flop_root]

# The roots are balanced on the sign-off's own extraction at the slow corner, which the flat clock
# check reads too. On the router's extraction the top's mean clk_smp register read 0.115 ns later
# than the sign-off's (run record flow_correlation_2_0).
# In shift mode the flat clock check read the latest registers 0.09 ns later than these estimates in
# two rebuilds of release 2.0 (5.30 against 5.21, and 5.37 against 5.28 ns), so the shift branches
# took that much more at their late end up to release 3.2. In release 3.3's builds the flat check
# read them within 0.002 ns of these estimates in four of five (B0 5.294 against 5.292 ns), and the
# allowance left the shift branch 0.037 ns early, 472 registers under the window: it is dropped.
set shift_late_allowance 0.0

# A lane's clk_smp and clk_d4 pins are padded to within half their 0.20 ns limit where a pad brings
# them nearer
set lane_pin_tolerance 0.1

set mux_smp [$block findInst u_clocking.u_mux_smp._1_]
set mux_d2 [$block findInst u_clocking.u_mux_d2._1_]
set mux_d4 [$block findInst u_clocking.u_mux_d4._1_]
foreach mux [list $mux_smp $mux_d2 $mux_d4] {
  if {$mux eq "NULL"} {
    error "eco: a clock multiplexer of u_clocking is missing"
  }
}
set lanes {}
foreach instance [$block getInsts] {
  if {[[$instance getMaster] getName] eq "cgt_lane"} {
    lappend lanes $instance
  }
}

# Latest arrival of a clock's rising edge at a pin, midway between early and late
proc arrival {pin clock_name scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
  set found ""
  foreach {match early late} [regexp -all -inline "\\($clock_name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text] {
    set time [expr {($early + $late) / 2}]
    if {$found eq "" || $time > $found} {
      set found $time
    }
  }
  if {$found eq ""} {
    error "eco: no arrival of $clock_name at $pin in $scene"
  }
  return $found
}

# The lanes' registers behind the cells on their clock pins' nets, as the lane's own finish stage
# reports them at the slow corner. Counted from the pins themselves, the lane's figures include the
# driving cell of its constraints, and a rebuilt lane read its clk_d4 registers about 0.2 ns later
# than the flat clock check, which left the top's clk_d4 registers 0.1 ns early.
proc read_lane_insertion {} {
  global build_dir
  set log_file [file join [file dirname $build_dir] cgt_lane logs finish.log]
  if {![file exists $log_file]} {
    error "eco: the lane's finish report $log_file is missing"
  }
  set file [open $log_file]
  set text [read $file]
  close $file
  set insertion {}
  foreach port {clk_smp clk_d4} {
    if {![regexp "clock $port func_slow: registers (\[0-9.\]+) to (\[0-9.\]+) ns behind the port's loads" \
      $text match low high]} {
      error "eco: no $port insertion at slow in $log_file"
    }
    dict set insertion $port [list $low $high]
  }
  return $insertion
}

set lane_insertion [read_lane_insertion]
puts "eco: lanes' registers behind their clock pins at slow: $lane_insertion"

proc is_divider {name} {
  global divider_patterns
  foreach pattern $divider_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Earliest and latest register of each branch (smp, d2, d4) in a mode at the slow corner. A branch
# is the tree behind one clock multiplexer. A lane's registers follow its clock pins by the lane's
# own earliest and latest figure.
set branch_of_clock {clk_smp smp clk_d2 d2 clk_d4 d4}
proc branch_ranges {mode} {
  global block lanes lane_insertion branch_of_clock register_branch
  set scene ${mode}_slow
  set_mode $mode
  set ranges {}
  if {$mode eq "func"} {
    set register_branch {}
    foreach {clock_name branch} $branch_of_clock {
      dict for {pin time} [register_clock_latencies $clock_name $scene] {
        if {![is_divider [lindex [split $pin /] 0]]} {
          dict set register_branch $pin $branch
          dict lappend ranges $branch $time $time
        }
      }
    }
  } else {
    dict for {pin time} [register_clock_latencies scan_clk $scene] {
      if {[dict exists $register_branch $pin]} {
        dict lappend ranges [dict get $register_branch $pin] $time $time
      }
    }
  }
  foreach lane $lanes {
    foreach {port branch} {clk_smp smp clk_d4 d4} {
      set clock_name [expr {$mode eq "func" ? $port : "scan_clk"}]
      set pin [$lane getName]/$port
      set time [arrival $pin $clock_name $scene]
      foreach inside [dict get $lane_insertion $port] {
        dict lappend ranges $branch [expr {$time + $inside}]
      }
    }
  }
  set_mode func
  set result {}
  dict for {branch times} $ranges {
    dict set result $branch [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  return $result
}

# Offset of each branch's centre from the target, as the flat check would read it. A branch that
# reaches past the window's either end is counted, since with a spread near the window's width the
# centre's tolerance alone left Compact's clk_smp registers at 5.361 ns, 0.027 ns off centre.
proc branch_offsets {mode} {
  global insertion_target shift_late_allowance insertion_window outside_window least_margin
  set offsets {}
  dict for {branch range} [branch_ranges $mode] {
    lassign $range low high
    if {$mode eq "shift"} {
      set high [expr {$high + $shift_late_allowance}]
    }
    if {$low < $insertion_target - $insertion_window || $high > $insertion_target + $insertion_window} {
      incr outside_window
    }
    set least_margin [expr {min($least_margin, $low - ($insertion_target - $insertion_window),
      $insertion_target + $insertion_window - $high)}]
    dict set offsets $branch [expr {($low + $high) / 2 - $insertion_target}]
    puts [format "eco: %s %s registers %.3f to %.3f ns, centre %+.3f ns from the target" $mode $branch $low $high \
      [expr {($low + $high) / 2 - $insertion_target}]]
  }
  return $offsets
}

proc driver_of {pin_name} {
  global block
  return [[[$block findITerm $pin_name] getNet] getFirstOutput]
}

proc input_term {instance} {
  foreach iterm [$instance getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "eco: [$instance getName] has no input"
}

# Pad buffer taken out: its loads move to its input net
proc remove_pad {instance} {
  global touched_nets
  set input_net [[input_term $instance] getNet]
  set output_net [[$instance findITerm X] getNet]
  foreach iterm [$output_net getITerms] {
    set load [$iterm getInst]
    if {$load ne $instance} {
      set held [$load isDoNotTouch]
      $load setDoNotTouch 0
      $iterm disconnect
      $iterm connect $input_net
      $load setDoNotTouch $held
    }
  }
  dict unset touched_nets [$output_net getName]
  dict set touched_nets [$input_net getName] 1
  $instance setDoNotTouch 0
  odb::dbInst_destroy $instance
  odb::dbNet_destroy $output_net
}

# Last two pads of a chain sized to come nearest to the target arrival at the probe; returns the
# error
proc size_last_pads {name probe clock_name scene target} {
  global pad_masters new_pads
  set pads {}
  set pin $probe
  while {[llength $pads] < 2} {
    set driver [[driver_of $pin] getInst]
    if {![string match ${name}_pad* [$driver getName]]} {
      break
    }
    lappend pads $driver
    set pin [[input_term $driver] getName]
  }
  if {[llength $pads] == 0} {
    return [expr {$target - [arrival $probe $clock_name $scene]}]
  }
  set old_masters [lmap pad $pads {[$pad getMaster] getName}]
  foreach pad $pads {
    $pad setDoNotTouch 0
  }
  set combinations [lmap master $pad_masters {list $master}]
  if {[llength $pads] == 2} {
    set combinations {}
    foreach first $pad_masters {
      foreach second $pad_masters {
        lappend combinations [list $first $second]
      }
    }
  }
  set best {}
  set best_error ""
  foreach combination $combinations {
    foreach pad $pads master $combination {
      replace_cell [$pad getName] $master
    }
    set error [expr {$target - [arrival $probe $clock_name $scene]}]
    if {$best_error eq "" || abs($error) < abs($best_error)} {
      set best_error $error
      set best $combination
    }
  }
  foreach pad $pads master $best old_master $old_masters {
    replace_cell [$pad getName] $master
    $pad setDoNotTouch 1
    if {$master ne $old_master || [dict exists $new_pads [$pad getName]]} {
      dict set new_pads [$pad getName] 1
      mark_nets $pad
    }
  }
  return $best_error
}

# Pad added ahead of the load pins; loads that are pads themselves are freed for the change
proc add_pad {name load_pins master} {
  global block new_pads
  set probe [lindex $load_pins 0]
  lassign [[[driver_of $probe] getInst] getLocation] x y
  set held {}
  foreach pin $load_pins {
    set load [[$block findITerm $pin] getInst]
    if {[$load isDoNotTouch]} {
      $load setDoNotTouch 0
      lappend held $load
    }
  }
  insert_buffer -buffer_cell $master -load_pins $load_pins -location [list [microns $x] [microns $y]] \
    -buffer_name ${name}_pad -net_name ${name}_pad
  foreach load $held {
    $load setDoNotTouch 1
  }
  set buffer [[driver_of $probe] getInst]
  dict set new_pads [$buffer getName] 1
  mark_nets $buffer
}

# Pad chain NAME ahead of the load pins changed by delay at the first of them: buffers added or
# taken out, the last two sized, and one buffer more or less tried where the sizes alone fall short
proc retune {name load_pins clock_name scene delay} {
  global step_master tolerance
  if {abs($delay) < $tolerance} {
    return
  }
  set probe [lindex $load_pins 0]
  set start [arrival $probe $clock_name $scene]
  set target [expr {$start + $delay}]
  set step 0.13
  for {set count 0} {$count < 30} {incr count} {
    set error [expr {$target - [arrival $probe $clock_name $scene]}]
    set driver [[driver_of $probe] getInst]
    if {$error > $step / 2} {
      set before [arrival $probe $clock_name $scene]
      add_pad $name $load_pins $step_master
      set step [expr {max(0.05, [arrival $probe $clock_name $scene] - $before)}]
    } elseif {$error < -$step / 2 && [string match ${name}_pad* [$driver getName]]} {
      $driver setDoNotTouch 0
      remove_pad $driver
    } else {
      break
    }
  }
  set error [size_last_pads $name $probe $clock_name $scene $target]

  # One buffer more or less, kept only if it comes nearer
  set driver [[driver_of $probe] getInst]
  set kept_master [[$driver getMaster] getName]
  if {$error > $tolerance} {
    add_pad $name $load_pins $step_master
    set other [size_last_pads $name $probe $clock_name $scene $target]
    if {abs($other) < abs($error)} {
      set error $other
    } else {
      remove_pad [[driver_of $probe] getInst]
      size_last_pads $name $probe $clock_name $scene $target
    }
  } elseif {$error < -$tolerance && [string match ${name}_pad* [$driver getName]]} {
    $driver setDoNotTouch 0
    remove_pad $driver
    set other [size_last_pads $name $probe $clock_name $scene $target]
    if {abs($other) < abs($error)} {
      set error $other
    } else {
      add_pad $name $load_pins $kept_master
      set error [expr {$target - [arrival $probe $clock_name $scene]}]
    }
  }
  puts [format "eco: %s changed by %+.3f ns, %+.3f asked" $name [expr {[arrival $probe $clock_name $scene] - $start}] $delay]
}

proc loads_of {net {except {}}} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact $except [[$iterm getInst] getName]] < 0} {
      lappend pins [$iterm getName]
    }
  }
  return $pins
}

# Loads of the clk_smp root behind its padding: the net that the smp_root chain drives
proc smp_tree_loads {} {
  global block mux_smp
  set net [[$mux_smp findITerm X] getNet]
  set dividers {}
  foreach iterm [$net getITerms] {
    if {[is_divider [[$iterm getInst] getName]]} {
      lappend dividers [[$iterm getInst] getName]
    }
  }
  set loads [loads_of $net $dividers]
  # Down the smp_root chain to the tree
  while {[llength $loads] == 1} {
    set instance [[$block findITerm [lindex $loads 0]] getInst]
    if {![string match smp_root_pad* [$instance getName]]} {
      break
    }
    set loads [loads_of [[$instance findITerm X] getNet]]
  }
  return $loads
}

# Nets held by case analysis
# test_mode and scan_en are constants in both modes, so no repair after the placement saw their slew.
# test_mode's inverters of size 1 drove the lanes' test_mode pins 2 mm away at 2.8 ns against the
# limit of 2.5 ns (sign-off run altair_cgt_signoff_1), and in release 3.3's build a scan_en buffer
# that the legalizer had kept out of the clocking strip drove the divider registers' scan enables
# from 190 um away at 3.24 ns against 2.51 ns. The case analysis is lifted for one repair here.
set touched_nets {}
read_routed_parasitics
global_route -start_incremental
remove_fillers
set snapshot [placement_snapshot]
foreach mode $repair_modes {
  set_mode $mode
  unset_case_analysis [get_ports {test_mode scan_en}]
}
set_mode func
# Capacitance keeps 15% in hand: with 10% a packer output register ended at 302.6 fF against its
# limit of 300 fF at slow in a candidate build of 0c0a6d5, 12% over what this repair allowed, as the
# sign-off's slow extraction scales capacitance by 1.12
repair_design -slew_margin 10 -cap_margin 15
foreach mode $repair_modes value {0 1} {
  set_mode $mode
  set_case_analysis $value [get_ports {test_mode scan_en}]
}
set_mode func

# Diodes at the lanes' inputs
# The route stage puts a diode beside each lane input before its repairs, but its legalization can
# move the diode 100 um away, and a repair buffer can split it off the wire into the pin. The
# sign-off then found Metal3 ratios of 377 and 926 at two lane pins (limit 200), whose diodes stood
# 95 um away. Each lane input with no diode on its net within diode_reach of its pin gets one on the
# nearest free site beyond the lane's halo, where the fill has just been taken out, so that the
# legalizer leaves it there. The lanes' reset inputs are left as routed: rerouted with a diode, lane
# 0's reset wire took the test-mode path from rst_n to the lane's clears 0.25 ns over its 8.695 ns
# bound in the flat timing.
set diode_reach 40.0

# The legalizer keeps a cell of no region out of every region, and the units over the lanes stand
# in regions, so a diode joins the region that its site lies in
proc join_region {instance} {
  global block
  lassign [$instance getLocation] x y
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $group addInst $instance
        return
      }
    }
  }
}

# Free site nearest to x in the four rows beyond the edge y, north or south of it, clear of every
# placed cell; returns {x y} in um
proc free_site {x y width direction} {
  global block
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set low [microns [$box yMin]]
    set high [microns [$box yMax]]
    if {($direction eq "north" && $low >= $y - 0.01 && $low < $y + 4 * 3.78) ||
        ($direction eq "south" && $high <= $y + 0.01 && $high > $y - 4 * 3.78)} {
      lappend rows $row
    }
  }
  set best ""
  foreach row $rows {
    set box [$row getBBox]
    set site_width [microns [[$row getSite] getWidth]]
    set row_x [microns [$box xMin]]
    set row_y [microns [$box yMin]]
    set taken {}
    foreach instance [$block getInsts] {
      set cell [$instance getBBox]
      if {[$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin] &&
          [microns [$cell xMax]] > $x - 150 && [microns [$cell xMin]] < $x + 150} {
        lappend taken [list [microns [$cell xMin]] [microns [$cell xMax]]]
      }
    }
    for {set step 0} {$step < 300} {incr step} {
      foreach side {1 -1} {
        set candidate [expr {$row_x + (round(($x - $row_x) / $site_width) + $side * $step) * $site_width}]
        set clear [expr {$candidate >= $row_x && $candidate + $width <= [microns [$box xMax]]}]
        foreach interval $taken {
          if {$candidate < [lindex $interval 1] - 0.001 && $candidate + $width > [lindex $interval 0] + 0.001} {
            set clear 0
            break
          }
        }
        if {$clear} {
          set distance [expr {abs($candidate - $x) + abs($row_y - $y)}]
          if {$best eq "" || $distance < [lindex $best 2]} {
            set best [list $candidate $row_y $distance]
          }
          break
        }
      }
      if {$best ne "" && $step * $site_width > [lindex $best 2]} {
        break
      }
    }
  }
  if {$best eq ""} {
    error "eco: no free site near ($x, $y)"
  }
  return [lrange $best 0 1]
}
set diode_master [[ord::get_db] findMaster $antenna_cell]
set diodes 0
foreach lane $lanes {
  set lane_box [$lane getBBox]
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || ![$iterm isInputSignal] ||
        [[$iterm getMTerm] getName] in {clk_smp clk_d4 rst_smp_n rst_d4_n}} {
      continue
    }
    set pin_box [$iterm getBBox]
    set x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set near 0
    foreach load [$net getITerms] {
      if {[[$load getInst] getMaster] eq $diode_master} {
        set diode_box [$load getBBox]
        set distance [expr {abs([microns [$diode_box xMin]] - $x) + abs([microns [$diode_box yMin]] - [microns [$pin_box yMin]])}]
        if {$distance <= $diode_reach} {
          set near 1
        }
      }
    }
    if {$near} {
      continue
    }
    if {[$pin_box yMax] >= [$lane_box yMax]} {
      set site [free_site $x [expr {[microns [$lane_box yMax]] + [lindex $macro_halo 1]}] [microns [$diode_master getWidth]] north]
    } else {
      set site [free_site $x [expr {[microns [$lane_box yMin]] - [lindex $macro_halo 1]}] [microns [$diode_master getWidth]] south]
    }
    lassign $site x y
    set diode [odb::dbInst_create $block $diode_master eco_lane_pin_diode_$diodes]
    [$diode findITerm A] connect $net
    $diode setLocation [database_units $x] [database_units $y]
    join_region $diode
    $diode setPlacementStatus PLACED
    incr diodes
  }
}
global_connect
puts "eco: $diodes diodes added at lane inputs"
route_changes [changed_since $snapshot]

# Rounds of measuring, changing and routing; the last round only measures
set new_pads {}
for {set round 1} {$round <= $rounds} {incr round} {
  read_routed_parasitics
  set outside_window 0
  set least_margin $insertion_window
  set func [branch_offsets func]
  set shift [branch_offsets shift]
  if {$round > 1} {
    set worst 0.0
    foreach offset [concat [dict values $func] [dict values $shift]] {
      set worst [expr {max($worst, abs($offset))}]
    }
    set settled [expr {$least_margin >= $window_margin}]
    if {($worst < $tolerance && $outside_window == 0) || $settled || $round == $rounds} {
      if {$settled} {
        puts [format "eco: round %d, every branch %.3f ns or more inside the window" $round $least_margin]
      } elseif {$worst < $tolerance} {
        puts [format "eco: round %d, every branch within %.3f ns of the target" $round $worst]
      } else {
        puts [format "eco: after %d rounds a branch is still %.3f ns off the target" [expr {$rounds - 1}] $worst]
      }
      foreach lane $lanes {
        set smp_time [arrival [$lane getName]/clk_smp clk_smp func_slow]
        set d4_time [arrival [$lane getName]/clk_d4 clk_d4 func_slow]
        puts [format "eco: %s clock pins at slow: clk_smp %.3f ns, clk_d4 %.3f ns, apart %.3f ns" [$lane getName] \
          $smp_time $d4_time [expr {abs($d4_time - $smp_time)}]]
      }
      break
    }
  }
  global_route -start_incremental
  remove_fillers

  # The shared functional padding moves all three functional branches, the smp_root padding the
  # clk_smp branch in both modes, and the divided roots' padding their branch in one mode. Shared
  # padding takes the earliest move, so that the divided roots' padding is only added to.
  set shared [tcl::mathfunc::min {*}[lmap branch {smp d2 d4} {expr {-[dict get $func $branch]}}]]
  set smp_move [expr {-[dict get $func smp] - $shared}]
  set scan_move [expr {-[dict get $shift smp] - $smp_move}]
  retune clk_smp_functional [list [[$mux_smp findITerm A0] getName]] clk_smp func_slow $shared
  retune smp_root [smp_tree_loads] clk_smp func_slow $smp_move
  retune clk_d2_root [list [[$mux_d2 findITerm A0] getName]] clk_smp func_slow [expr {-[dict get $func d2] - $shared}]
  retune clk_d4_root [list [[$mux_d4 findITerm A0] getName]] clk_smp func_slow [expr {-[dict get $func d4] - $shared}]
  retune scan_clk [loads_of [[$mux_smp findITerm A1] getNet]] scan_clk shift_slow $scan_move
  retune scan_d2 [list [[$mux_d2 findITerm A1] getName]] scan_clk shift_slow [expr {-[dict get $shift d2] - $scan_move}]
  retune scan_d4 [list [[$mux_d4 findITerm A1] getName]] scan_clk shift_slow [expr {-[dict get $shift d4] - $scan_move}]

  # Each lane's clk_d4 pin as near as its buffer's size brings it to its clk_smp pin, once the
  # roots have moved, since the clk_smp padding moves the lanes' clk_smp pins alone
  foreach lane $lanes {
    set smp_pin [$lane getName]/clk_smp
    set d4_pin [$lane getName]/clk_d4

    # A clk_smp pad of an earlier round comes out first, and is added again below where it is
    # still needed
    set smp_pad [[driver_of $smp_pin] getInst]
    if {[string match lane_clk_smp_pad* [$smp_pad getName]]} {
      mark_nets $smp_pad
      remove_pad $smp_pad
    }
    set pad [[driver_of $d4_pin] getInst]

    # A pad taken out in an earlier round comes back beside the tree buffer that fed it
    if {![string match lane_clk_d4_pad* [$pad getName]]} {
      set feeder [lmap value [$pad getLocation] {microns $value}]
      insert_buffer -buffer_cell $step_master -load_pins [list $d4_pin] -location $feeder \
        -buffer_name lane_clk_d4_pad -net_name lane_clk_d4_pad
      set pad [[driver_of $d4_pin] getInst]
    }
    $pad setDoNotTouch 0
    set location [$pad getLocation]
    set best_master ""
    set best_error ""
    foreach master $pad_masters {
      replace_cell [$pad getName] $master
      set error [expr {abs([arrival $d4_pin clk_d4 func_slow] - [arrival $smp_pin clk_smp func_slow])}]
      if {$best_error eq "" || $error < $best_error} {
        set best_error $error
        set best_master $master
      }
    }

    # Without the pad, if the sizes leave the pins more than half their limit apart
    mark_nets $pad
    if {$best_error > 0.1} {
      remove_pad $pad
      set error [expr {abs([arrival $d4_pin clk_d4 func_slow] - [arrival $smp_pin clk_smp func_slow])}]
      if {$error < $best_error} {
        set best_error $error
        set best_master none
      } else {
        insert_buffer -buffer_cell $best_master -load_pins [list $d4_pin] \
          -location [list [microns [lindex $location 0]] [microns [lindex $location 1]]] \
          -buffer_name lane_clk_d4_pad -net_name lane_clk_d4_pad
        set pad [[driver_of $d4_pin] getInst]
      }
    }
    if {$best_master ne "none"} {
      replace_cell [$pad getName] $best_master
      $pad setDoNotTouch 1
      dict set new_pads [$pad getName] 1
      mark_nets $pad
    }
    puts [format "eco: %s clk_d4 pad %s, pins %.3f ns apart" [$lane getName] $best_master $best_error]

    # The clk_smp pin padded where the clk_d4 pin still comes more than half the limit later, since a
    # pad on clk_d4 only adds delay. In the release 3.0 build at e56693d the clk_d4 root's last
    # retune left every lane's clk_d4 pin later than its clk_smp pin, and lanes 1 and 3 ended 0.216
    # and 0.203 ns apart at slow in the flat clock check, against 0.20 ns. The pad stands on the free
    # site nearest the pin beyond the lane's halo, so that the tree buffer drives the long wire as
    # before: in a trial with the pad beside that buffer, its own long wire slowed the lane's trees
    # and the flat check read the lane's in-lane skew 0.343 ns against 0.30 ns. Of the sizes that
    # bring the pins within the tolerance, the one of least delay is kept, since each ps on clk_smp
    # comes off the hold of the lane's clk_d4 to clk_smp crossing and moves the lane's clk_smp
    # registers towards the end of the insertion window (the same trial, with the pins brought
    # within 0.03 ns: crossing hold at fast 0.151 to 0.035 ns, latest clk_smp register 5.375 ns).
    set late [expr {[arrival $d4_pin clk_d4 func_slow] - [arrival $smp_pin clk_smp func_slow]}]
    if {$late > $lane_pin_tolerance} {
      set smp_iterm [$block findITerm $smp_pin]
      set pin_box [$smp_iterm getBBox]
      set lane_box [$lane getBBox]
      set x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
      set width [microns [[[ord::get_db] findMaster [lindex $pad_masters end]] getWidth]]
      if {[$pin_box yMax] >= [$lane_box yMax]} {
        set site [free_site $x [expr {[microns [$lane_box yMax]] + [lindex $macro_halo 1]}] $width north]
      } else {
        set site [free_site $x [expr {[microns [$lane_box yMin]] - [lindex $macro_halo 1]}] $width south]
      }
      insert_buffer -buffer_cell $step_master -load_pins [list $smp_pin] -location $site \
        -buffer_name lane_clk_smp_pad -net_name lane_clk_smp_pad
      set smp_pad [[driver_of $smp_pin] getInst]
      join_region $smp_pad
      set within {}
      set nearest {}
      foreach master $pad_masters {
        replace_cell [$smp_pad getName] $master
        set smp_time [arrival $smp_pin clk_smp func_slow]
        set error [expr {abs([arrival $d4_pin clk_d4 func_slow] - $smp_time)}]
        if {$error <= $lane_pin_tolerance && ($within eq "" || $smp_time < [lindex $within 2])} {
          set within [list $master $error $smp_time]
        }
        if {$nearest eq "" || $error < [lindex $nearest 1]} {
          set nearest [list $master $error $smp_time]
        }
      }
      if {$within ne ""} {
        lassign $within best_master best_error
      } else {
        lassign $nearest best_master best_error
      }
      mark_nets $smp_pad
      if {$best_error < $late} {
        replace_cell [$smp_pad getName] $best_master
        $smp_pad setDoNotTouch 1
        dict set new_pads [$smp_pad getName] 1
        mark_nets $smp_pad
      } else {
        remove_pad $smp_pad
        set best_master none
        set best_error $late
      }
      puts [format "eco: %s clk_smp pad %s, pins %.3f ns apart" [$lane getName] $best_master $best_error]
    }
  }

  # New and resized pads legalized and routed, every other cell held where it is
  foreach name [dict keys $new_pads] {
    set instance [$block findInst $name]
    if {$instance ne "NULL"} {
      $instance setDoNotTouch 1
    }
  }
  puts "eco: round $round, [dict size $new_pads] pads changed"
  route_changes $new_pads
  set touched_nets {}
  set new_pads {}
}

# Figures of the trees on the last extraction
report_clock_figures func
