# Parasitics of a routed level for the hand-off, extracted as the sign-off extracts them
set level $::env(LEVEL)
set def_file $::env(DEF)
set output_dir $::env(OUTPUT_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $output_dir

# Layout
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_lef $kit/sg13g2_sram/lef/$master.lef
}
if {[info exists ::env(LANE_LEF)]} {
  read_lef $::env(LANE_LEF)
}
read_def $def_file

# Extraction
# The platform's rules with the via resistances of the technology LEF, which are the sign-off's. The
# rules hold one nominal set; capacitance is then scaled to the maximum at slow and the minimum at
# fast by the sign-off's factors, and resistance is kept.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spread {typ 1.0 slow 1.12 fast 0.88}
set totals {}
foreach corner {typ slow fast} {
  set factor [dict get $spread $corner]
  adjust_rc -cc_factor $factor -gndc_factor $factor
  set spef_file $output_dir/${level}_$corner.spef
  write_spef $spef_file

  # Total capacitance, to see each corner's factor applied
  set total 0.0
  set spef [open $spef_file]
  while {[gets $spef line] >= 0} {
    if {[regexp {^\*D_NET \S+ ([0-9.eE+-]+)} $line match capacitance]} {
      set total [expr {$total + $capacitance}]
    }
  }
  close $spef
  if {$total <= 0.0} {
    error "no capacitance in $spef_file"
  }
  dict set totals $corner $total
}
foreach corner {slow fast} {
  set ratio [expr {[dict get $totals $corner] / [dict get $totals typ]}]
  if {abs($ratio / [dict get $spread $corner] - 1.0) > 0.01} {
    error [format "total capacitance at %s is %.4f times the typical, not %s" $corner $ratio [dict get $spread $corner]]
  }
}
puts [format "parasitics of %s: %.2f pF at slow, %.2f at typ, %.2f at fast, in %s" $level \
  [dict get $totals slow] [dict get $totals typ] [dict get $totals fast] $output_dir]
