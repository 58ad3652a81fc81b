# Balance of clk_d4 against clk_smp
# clk_d4 reaches a sixth of clk_smp's registers, so its tree is shallower and arrives early. The
# input register launches on clk_d4 into the serializer's clk_smp registers at the same edge, so an
# early clk_d4 costs hold at the fast corner. The clk_d4 root gets buffers at the clock pin until its
# mean insertion meets clk_smp's at the slow corner to within half a buffer. The buffers stand by
# the root buffer, so that each adds the same delay.
set pad_master sg13g2_buf_4

proc mean_clock_latency {clock_name corner_name} {
  set values [dict values [register_clock_latencies $clock_name $corner_name]]
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set root_net [[$block findBTerm clk_d4] getNet]
set root_buffers {}
foreach iterm [$root_net getITerms] {
  lappend root_buffers [$iterm getInst]
}
if {[llength $root_buffers] != 1} {
  error "balance: clk_d4 drives [llength $root_buffers] cells, not one root buffer"
}
set root_location [[lindex $root_buffers 0] getLocation]
set pad_location [list [microns [lindex $root_location 0]] [microns [lindex $root_location 1]]]
set reference [mean_clock_latency clk_smp func_slow]
set gap [expr {$reference - [mean_clock_latency clk_d4 func_slow]}]
set step 0.0
set pads {}
puts [format "balance: clk_smp %.3f ns, clk_d4 %.3f ns at the slow corner" $reference [expr {$reference - $gap}]]
while {$gap > $step / 2} {
  if {[llength $pads] >= 8} {
    error "balance: clk_d4 still [format %.3f $gap] ns early after [llength $pads] buffers"
  }
  set pad [insert_buffer -net [$root_net getName] -buffer_cell $pad_master -location $pad_location \
    -buffer_name clk_d4_balance -net_name clk_d4_balance]
  lappend pads $pad
  detailed_placement
  estimate_parasitics -placement
  set new_gap [expr {$reference - [mean_clock_latency clk_d4 func_slow]}]
  set step [expr {$gap - $new_gap}]
  set gap $new_gap
  puts [format "balance: buffer [llength $pads] adds %.3f ns, clk_d4 now %.3f ns early" $step $gap]
}
foreach pad $pads {
  set_dont_touch $pad
}
