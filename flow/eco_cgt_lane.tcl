# Early leaves
# The tree builder's leaf clusters came out 0.27 ns apart on the routed lane of release 3.3, its
# clk_smp registers 1.438 to 1.710 ns behind the port's loads against 1.502 to 1.669 ns in release
# 3.2, with the earliest in the rotator and the serializer, and Compact's clk_d4 registers 1.270 to
# 1.571 ns against 1.751 to 1.894 ns, with the input register earliest. The top's window of 0.5 ns
# takes a lane's spread whole, and the flat clock check read 8 of B0's rotator registers 2 ps
# before its start and 12 of Compact's clk_d4 registers up to 34 ps before it. Each leaf whose
# registers come more than leaf_early_limit ahead of the mean of its clock's registers gets a pad
# ahead of its buffer, in rounds until none does. This comes ahead of the clk_d4 balance below,
# since the input register and the serializer have early leaves.
set leaf_early_limit 0.06
set leaf_pad_master sg13g2_buf_2
set leaf_rounds 3
set_mode func
for {set round 1} {$round <= $leaf_rounds} {incr round} {
  read_routed_parasitics
  set early {}
  foreach clock_name {clk_smp clk_d4} {
    set latencies [register_clock_latencies $clock_name func_slow]
    set mean [expr {[tcl::mathop::+ {*}[dict values $latencies]] / [dict size $latencies]}]
    set leaves {}
    dict for {pin time} $latencies {
      set driver [[[$block findITerm $pin] getNet] getFirstOutput]
      dict lappend leaves [[$driver getInst] getName] $time
    }
    set count 0
    dict for {leaf times} $leaves {
      set leaf_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      if {$mean - $leaf_mean > $leaf_early_limit && [regexp {^sg13g2_buf_} [[[$block findInst $leaf] getMaster] getName]]} {
        lappend early $leaf
        incr count
      }
    }
    set values [dict values $latencies]
    puts [format "eco: round %d, %s registers %.3f to %.3f ns at slow, mean %.3f ns, %d of %d leaves early" $round \
      $clock_name [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean $count [dict size $leaves]]
  }
  if {[llength $early] == 0 || $round == $leaf_rounds} {
    break
  }
  global_route -start_incremental
  remove_fillers
  set snapshot [placement_snapshot]
  foreach leaf $early {
    set location [lmap value [[$block findInst $leaf] getLocation] {microns $value}]
    set pad [insert_buffer -buffer_cell $leaf_pad_master -load_pins [list $leaf/A] -location $location \
      -buffer_name leaf_pad -net_name leaf_pad]
    set_dont_touch $pad
  }
  route_changes [changed_since $snapshot]
}

# Balance of clk_d4 against clk_smp on the routed lane
# The tree stage pads the clk_d4 root until the input register meets the registers that take its
# beat, each counted from its clock port's loads, on estimates. On the first build with spare flops the routed lane, extracted as the sign-off
# extracts it, read clk_d4 0.092 ns earlier than clk_smp at slow, and the flat clock check found
# 0.313 ns between the input register and the serializer against the lane's 0.3 ns. Here the padding
# changes by whole buffers until the two means meet within half a buffer, on the routed wires.
set pad_master sg13g2_buf_4
set balance_rounds 3

proc pin_arrival {pin clock_name} {
  with_output_to_variable text {report_arrival -scene func_slow -digits 4 $pin}
  if {![regexp "\\($clock_name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text match early late]} {
    error "eco: no arrival of $clock_name at $pin"
  }
  return [expr {($early + $late) / 2}]
}

set_mode func
set root_net [[$block findBTerm clk_d4] getNet]
for {set round 1} {$round <= $balance_rounds} {incr round} {
  read_routed_parasitics
  set pads {}
  foreach instance [$block getInsts] {
    if {[string match clk_d4_balance* [$instance getName]]} {
      lappend pads $instance
    }
  }
  if {[llength $pads] == 0} {
    error "eco: the clk_d4 root has no padding"
  }

  # One pad's own delay, from its input to its output
  set probe [lindex $pads 0]
  set step [expr {[pin_arrival [$probe getName]/X clk_d4] - [pin_arrival [$probe getName]/A clk_d4]}]
  set gap [beat_crossing_gap func_slow]
  puts [format "eco: round %d, input register %.3f ns early against the beat capture at slow, %d pads of %.3f ns" \
    $round $gap [llength $pads] $step]
  set count [expr {round($gap / $step)}]
  if {$count == 0 || $round == $balance_rounds} {
    break
  }

  global_route -start_incremental
  remove_fillers
  set snapshot [placement_snapshot]
  if {$count > 0} {
    set location [lmap value [$probe getLocation] {microns $value}]
    for {set added 0} {$added < $count} {incr added} {
      set pad [insert_buffer -net [$root_net getName] -buffer_cell $pad_master -location $location \
        -buffer_name clk_d4_balance -net_name clk_d4_balance]
      set_dont_touch $pad
    }
  } else {
    foreach pad [lrange $pads 0 [expr {-$count - 1}]] {
      mark_nets $pad
      $pad setDoNotTouch 0
      set input_net [[$pad findITerm A] getNet]
      set output_net [[$pad findITerm X] getNet]
      set loads {}
      foreach iterm [$output_net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      odb::dbInst_destroy $pad
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input_net
      }
      odb::dbNet_destroy $output_net
    }
  }
  route_changes [changed_since $snapshot]
}
