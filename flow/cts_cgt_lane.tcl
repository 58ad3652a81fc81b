# Balance of clk_d4 against clk_smp at the beat crossing
# The input register launches each beat on clk_d4 into the serializer's and the sof check's clk_smp
# registers at the same edge, so an early clk_d4 there costs hold at the fast corner, and the skew
# between registers that exchange data is held to 0.3 ns inside the lane. The clk_d4 root gets
# buffers at the clock pin until the input register meets the registers it feeds at the slow corner,
# to within half a buffer, each side counted from its clock port's loads. Up to release 3.2 the means
# of the whole trees were balanced, from the ports. Once the tree changed with release 3.3's RTL, that
# left the input register 0.36 ns ahead of the serializer in the flat clock check, because the
# clk_d4 port net took 0.2 ns behind the constraints' small driving buffer and the top's tree drove it
# in far less. The buffers stand by the root buffer, so that each adds the same delay.
set pad_master sg13g2_buf_4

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
set gap [beat_crossing_gap func_slow]
set step 0.0
set pads {}
puts [format "balance: input register %.3f ns ahead of the beat capture at the slow corner" $gap]
while {$gap > $step / 2} {
  if {[llength $pads] >= 8} {
    error "balance: clk_d4 still [format %.3f $gap] ns early after [llength $pads] buffers"
  }
  set pad [insert_buffer -net [$root_net getName] -buffer_cell $pad_master -location $pad_location \
    -buffer_name clk_d4_balance -net_name clk_d4_balance]
  lappend pads $pad
  detailed_placement
  estimate_parasitics -placement
  set new_gap [beat_crossing_gap func_slow]
  set step [expr {$gap - $new_gap}]
  set gap $new_gap
  puts [format "balance: buffer [llength $pads] adds %.3f ns, clk_d4 now %.3f ns early" $step $gap]
}
foreach pad $pads {
  set_dont_touch $pad
}
