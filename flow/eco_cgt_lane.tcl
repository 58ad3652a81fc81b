# Balance of clk_d4 against clk_smp on the routed lane
# The tree stage pads the clk_d4 root until its registers meet clk_smp's on estimates. On the first
# build with spare flops the routed lane, extracted as the sign-off extracts it, read clk_d4 0.092 ns
# earlier than clk_smp at slow, and the flat clock check found 0.313 ns between the input register and
# the serializer against the lane's 0.3 ns. Here the padding changes by whole buffers until the two
# means meet within half a buffer, on the routed wires.
set pad_master sg13g2_buf_4
set balance_rounds 3

proc mean_latency {clock_name} {
  set values [dict values [register_clock_latencies $clock_name func_slow]]
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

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
  set gap [expr {[mean_latency clk_smp] - [mean_latency clk_d4]}]
  puts [format "eco: round %d, clk_d4 %.3f ns early against clk_smp at slow, %d pads of %.3f ns" $round $gap [llength $pads] $step]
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
