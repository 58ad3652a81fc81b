# One timing session on the hand-off views, one mode and one corner
set mode $::env(MODE)
set corner $::env(CORNER)

# View: signoff takes the top's netlist with the lanes by their models, as the sign-off does, and flat
# takes both netlists and both levels' parasitics
set view $::env(VIEW)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
set lane_instances {u_lane0 u_lane1 u_lane2 u_lane3}

# Runs a command and fails on an error or any warning it gives, which is how the timer reports a
# name that matches nothing
proc clean {step command {echo 1}} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} result]
  set text [sta::redirect_string_end]
  if {$echo} {
    puts -nonewline $text
  }
  if {$failed} {
    puts "FAIL $step: $result"
    exit 1
  }
  set problems [regexp -all -line -inline {^(?:Warning|Error).*$} $text]
  if {[llength $problems] > 0} {
    puts "FAIL $step: [llength $problems] warnings or errors, the first: [lindex $problems 0]"
    exit 1
  }
  return $text
}

# Libraries of this corner alone
clean libraries {
  read_liberty $platform/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
  foreach master {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${master}_[dict get $sram_corners $corner].lib
  }
  if {$view eq "signoff"} {
    read_liberty $::env(LANE_LIB)
  }
}

# Netlists and parasitics
clean netlists {
  if {$view eq "flat"} {
    read_verilog $::env(LANE_NETLIST)
  }
  read_verilog $::env(TOP_NETLIST)
  link_design altair_cgt
}
clean parasitics {
  read_spef $::env(TOP_SPEF)
  if {$view eq "flat"} {
    foreach instance $lane_instances {
      read_spef -path $instance $::env(LANE_SPEF)
    }
  }
}

# Constraints as delivered; they name every object, set the clocks propagated and hold no helper
clean constraints {
  read_sdc $::env(SDC)
}

# Every driver with loads has its wires; an unused SRAM output or an open scan output has none
set text [clean annotation {report_parasitic_annotation -report_unannotated} 0]
set section ""
set missing {}
set partial {}
set counted {}
foreach line [split $text "\n"] {
  if {[regexp {^Found ([0-9]+) unannotated drivers} $line match count]} {
    set section missing
    dict set counted missing $count
  } elseif {[regexp {^Found ([0-9]+) partially unannotated drivers} $line match count]} {
    set section partial
    dict set counted partial $count
  } elseif {[regexp {^\s+(\S+)$} $line match name]} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      puts "FAIL annotation: unannotated driver $name not found"
      exit 1
    }
    set loads 0
    foreach net [get_nets -quiet -of_objects $pin] {
      set loads [expr {$loads + [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]}]
      set loads [expr {$loads + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
    }
    if {$loads > 0} {
      lappend $section $name
    }
  } elseif {[string trim $line] ne ""} {
    puts "FAIL annotation: unread line in the annotation report: $line"
    exit 1
  }
}
if {![dict exists $counted missing] || ![dict exists $counted partial]} {
  puts "FAIL annotation: no annotation report"
  exit 1
}
if {[llength $missing] > 0 || [llength $partial] > 0} {
  puts "FAIL annotation: [llength $missing] drivers with loads have no parasitics [lrange $missing 0 2], [llength $partial] have them in part [lrange $partial 0 2]"
  exit 1
}
puts "annotation $mode $corner $view: every driver with loads annotated ([dict get $counted missing] without loads left aside)"

# Worst slack of every check, as the sign-off's figures count it
puts [format "slack %s %s %s setup %.6f hold %.6f" $mode $corner $view \
  [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]

# Worst slack at the output ports, whose delays the constraints resolve
set worst {}
foreach side {max min} {
  set paths [find_timing_paths -to [all_outputs] -path_delay $side -sort_by_slack -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "FAIL ports: no $side path to an output port"
    exit 1
  }
  lappend worst [get_property [lindex $paths 0] slack]
}
puts [format "ports %s %s %s output_setup %.6f output_hold %.6f" $mode $corner $view {*}$worst]
