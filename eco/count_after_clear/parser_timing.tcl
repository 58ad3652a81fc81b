# The parser's timing for comparing A1 with its base: the top of TOP_DIR with the lanes' models, its
# parasitics at CORNER and the functional constraints of GRADE. The clock arrival at every register
# of the parser goes into CLOCKS_OUTPUT, and the worst setup and hold path into each register that
# the fix changes, the clear register and the first path's endpoint into PATHS_OUTPUT.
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

set file [open $::env(CLOCKS_OUTPUT) w]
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
puts "parser timing: clock arrival at $count registers at the $corner corner in $::env(CLOCKS_OUTPUT)"

# Worst paths into the changed registers
set registers {bad_beats[0] rejected_commits[0] dropped_writes[0] dropped_beats[0] dropped_beats[1]
  clear_counters rejected_commits[6]}
set file [open $::env(PATHS_OUTPUT) w]
puts $file "register\tgrade\tcorner\tcheck\tslack_ns\tstartpoint"
foreach register $registers {
  set pins [get_pins -hierarchical -quiet "u_config_parser.${register}\$*/D"]
  if {[llength $pins] != 1} {
    puts "parser timing: [llength $pins] D pins for $register"
    exit 1
  }
  foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -to $pins -path_delay $side]
    if {[llength $ends] != 1} {
      puts "parser timing: no $check path into $register"
      exit 1
    }
    set end [lindex $ends 0]
    puts $file [format "%s\t%s\t%s\t%s\t%.4f\t%s" $register $::env(GRADE) $corner $check [get_property $end slack] \
      [get_full_name [get_property $end startpoint]]]
  }
}
close $file
puts "parser timing: paths into [llength $registers] registers in $::env(PATHS_OUTPUT)"
