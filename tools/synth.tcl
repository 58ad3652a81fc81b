# Synthesis of one level, driven by the environment that tools.mk sets
set top $env(SYNTH_TOP)
set out $env(SYNTH_DIR)
set_thread_count $env(SYNTH_THREADS)

# Libraries, macros last
# Pads are never logic here. One flop kind (sg13g2_dfrbpq) is left so that the scan step can swap
# every register for sg13g2_sdfrbpq. Scan flops, latches and delay cells belong to scan insertion and
# hold repair, clock gates come only from the RTL, and the design has no three-state net.
set barred {
  sg13g2_IOPad* sg13g2_dfrbp_* sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_dlygate*
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_*
}
foreach library $env(SYNTH_LIBERTY) {
  read_liberty $library
}
set_dont_use -quiet $barred
read_lef -tech $env(SYNTH_TECH_LEF)
set_tie_cells -per_port

# Registers as written
# The sign-off RTL check pairs registers by name, so none is merged, dropped as constant or inverted.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Hierarchy kept for counting and for the constraints
set_keep_hierarchy -all

# Design
set options [list -top $top]
foreach box $env(SYNTH_BLACKBOXES) {
  lappend options -blackbox $box
}
foreach parameter $env(SYNTH_PARAMETERS) {
  lappend options -parameter $parameter
}
read_rtl {*}$options {*}$env(SYNTH_FILES)
read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

# Build
synthesize -stages $out/stages -removed $out/removed.txt
report_results
report_estimate
report_checks -path_count 4

# Netlist
write_netlist -flat -paths $out/netlist.v

# Cells per unit
# Every cell of a kept unit carries the unit's instance name as its first path element. Cells of the
# level itself (glue, port logic) count under the level's name. Logic leaves out macros, buffers and
# ties, and a black box has no area here.
proc unit_of {cell top} {
  set path [split [get_full_name $cell] /]
  if {[llength $path] == 1} {
    return $top
  }
  return [lindex $path 0]
}

foreach cell [get_cells *] {
  set unit [unit_of $cell $top]
  incr cells($unit)
  incr macros($unit) [get_property $cell is_macro]
  incr flops($unit) 0
  set plain [expr {![get_property $cell is_macro] && ![get_property $cell is_buffer]}]
  incr logic($unit) [expr {$plain && ![string match sg13g2_tie* [get_property $cell ref_name]]}]
  set cell_area [get_property $cell area]
  if {$cell_area eq ""} {
    set cell_area 0.0
  }
  set area($unit) [expr {[info exists area($unit)] ? $area($unit) + $cell_area : $cell_area}]
}
foreach cell [all_registers -cells] {
  if {![get_property $cell is_macro]} {
    incr flops([unit_of $cell $top])
  }
}

set report [open $out/cells.txt w]
puts $report [format "%-24s %8s %8s %8s %8s %12s" unit cells logic macros flops area_um2]
foreach column {cells logic macros flops area} {
  set total($column) 0
}
foreach unit [lsort [array names cells]] {
  puts $report [format "%-24s %8d %8d %8d %8d %12.1f" $unit $cells($unit) $logic($unit) $macros($unit) $flops($unit) $area($unit)]
  foreach column {cells logic macros flops area} {
    set total($column) [expr {$total($column) + [set ${column}($unit)]}]
  }
}
puts $report [format "%-24s %8d %8d %8d %8d %12.1f" total $total(cells) $total(logic) $total(macros) $total(flops) $total(area)]
close $report
