# Clock arrival at every register of the configuration parser, for comparing A1 with its base: the
# top of TOP_DIR with the lanes' models, its parasitics at CORNER and the functional constraints of
# GRADE, one line a register into OUTPUT
set repository [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set corner $::env(CORNER)
set top_dir $::env(TOP_DIR)
set cell_corners {slow slow_1p08V_125C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C fast fast_1p32V_m55C}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

read_liberty $platform/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
foreach master {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${master}_[dict get $sram_corners $corner].lib
}
read_liberty $::env(LANE_MODELS)/cgt_lane_$corner.lib
read_verilog $top_dir/final.v
link_design altair_cgt
read_spef $top_dir/final_$corner.spef
set ::clock_tree_built 1
read_sdc $repository/constraints/altair_cgt.func.sdc
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# Latest rising arrival at a clock pin, in ns from the clock's source
proc arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] match clock]} {
      continue
    }
    set time [expr {([$path arrival] - [[lindex [get_clocks $clock] 0] time rise]) * 1e9}]
    if {$latest eq "" || $time > [lindex $latest 1]} {
      set latest [list $clock $time]
    }
  }
  $paths finish
  return $latest
}

set file [open $::env(OUTPUT) w]
puts $file "register\tclock\tarrival_ns"
set count 0
foreach pin [get_pins -hierarchical u_config_parser.*/CLK] {
  set found [arrival $pin]
  if {$found eq ""} {
    puts "parser clocks: no clock arrives at [get_full_name $pin]"
    exit 1
  }
  puts $file [format "%s\t%s\t%.4f" [get_full_name [$pin instance]] {*}$found]
  incr count
}
close $file
puts "parser clocks: $count registers at the $corner corner in $::env(OUTPUT)"
