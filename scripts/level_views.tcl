# Netlist and parasitics of one level at a stage, for the flat timing and clock checks
source [file join [file dirname [file normalize [info script]]] checks_common.tcl]
set level $::env(LEVEL)
set views_dir [file join $checks_dir views $level]
file mkdir $views_dir

# Design
read_physical_views $level
read_timing_views slow
read_def [require_file views [level_def $level]]

# Netlist, written from the layout until the flow writes its final one
if {$stage eq "finish"} {
  set netlist [require_file views [file join [level_dir $level] final.v]]
} else {
  set netlist [file join $views_dir netlist.v]
  write_verilog $netlist
}
puts "note: views $level $stage, netlist $netlist"

if {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "signoff"} {
  puts "note: views $level $stage, parasitics from the sign-off run"
  exit 0
}

# Parasitics
# Before routing they are estimated from placement with the flow's signal wire values, the same at
# both corners. No constraints are read, so that clock nets get an estimate too. A routed layout is
# extracted with the platform's rules, which hold one nominal set, and its capacitance is scaled to
# the maximum at slow and the minimum at fast by the factors that the sign-off's own parasitics
# files carry in their C_UNIT.
if {$stage in {place cts}} {
  set_wire_rc -signal -layer Metal3
  estimate_parasitics -placement -spef_file $views_dir/estimated.spef
  foreach corner {slow fast} {
    file copy -force $views_dir/estimated.spef $views_dir/$corner.spef
  }
  file delete $views_dir/estimated.spef
  puts "note: views $level $stage, parasitics estimated from placement, one set for both corners"
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spread {nominal 1.0 slow 1.12 fast 0.88}
  set totals {}
  foreach corner {nominal slow fast} {
    adjust_rc -cc_factor [dict get $spread $corner] -gndc_factor [dict get $spread $corner]
    write_spef $views_dir/$corner.spef
    if {![file exists $views_dir/$corner.spef] || [file size $views_dir/$corner.spef] == 0} {
      cannot_run views "no parasitics written for $level at $corner"
    }

    # Total capacitance, to see each corner's factor applied to the nominal values
    set total 0.0
    set spef [open $views_dir/$corner.spef]
    while {[gets $spef line] >= 0} {
      if {[regexp {^\*D_NET \S+ ([0-9.eE+-]+)} $line match capacitance]} {
        set total [expr {$total + $capacitance}]
      }
    }
    close $spef
    dict set totals $corner $total
  }
  file delete $views_dir/nominal.spef
  foreach corner {slow fast} {
    set ratio [expr {[dict get $totals $corner] / max([dict get $totals nominal], 1e-30)}]
    if {abs($ratio / [dict get $spread $corner] - 1.0) > 0.01} {
      cannot_run views [format "total capacitance at %s is %.3f times the nominal, not %s" $corner $ratio [dict get $spread $corner]]
    }
  }
  puts [format "note: views %s %s, parasitics extracted, capacitance x%s at slow and x%s at fast (totals %.1f, %.1f and %.1f pF nominal)" \
    $level $stage [dict get $spread slow] [dict get $spread fast] [dict get $totals slow] [dict get $totals fast] [dict get $totals nominal]]
}
