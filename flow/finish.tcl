source [file join [file dirname [info script]] settings.tcl]

# The trees stand, so the port delays follow them
set ::clock_tree_built 1
load_stage 6_eco $repair_modes $repair_corners
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# Checks of the routed layout
check_placement
require_supply_connections
foreach net {VDD VSS} {
  check_power_grid -net $net
}
set antenna_count [check_antennas -report_file $report_dir/final_antenna.rpt]
drt::check_drc -output_file $report_dir/final_drc.rpt
set drc_report [open $report_dir/final_drc.rpt]
set marker_count [regexp -all -line {^violation type:} [read $drc_report]]
close $drc_report
puts "finish: $antenna_count antenna violations, $marker_count routing rule markers"
report_wire_length -summary

# Outputs; the extraction reads the DEF
write_db $build_dir/final.odb
write_verilog $build_dir/final.v
write_def $build_dir/final.def

# Parasitics at each corner, from the DEF
file delete $build_dir/final.spef
extract_routed $build_dir/final.def $build_dir/final

# Repair view on those parasitics: both modes at both corners in this session, as the repairs saw
# them, with the clock figures that the top's clock balancing reads from the lane's log
foreach scene [sta::scenes] {
  set scene_corner [lindex [split [$scene name] _] end]
  read_spef -corner [$scene name] $build_dir/final_$scene_corner.spef
}
report_clock_figures func
report_stage_timing

# Final timing, each mode and corner in a session of its own, as the sign-off times them
set final_rows {}
foreach final_mode $final_modes {
  foreach final_corner $final_corners {
    set text [run_signoff_session $flow_dir/final_timing.tcl $build_dir/logs/final_timing_${final_mode}_$final_corner.log \
      [list MODE $final_mode CORNER $final_corner]]
    set row [list $final_mode [dict get $cell_corners $final_corner]]
    foreach check {setup hold} {
      if {![regexp -line "^final timing $final_mode $final_corner $check (\\S+) (\\S+)\$" $text match slack endpoint]} {
        error "no $check figure in $build_dir/logs/final_timing_${final_mode}_$final_corner.log"
      }
      lappend row $slack $endpoint
    }
    lappend final_rows $row
  }
}

# Table for the log and the reports, in the sign-off's names of the corners
set table_lines [list [format "%-6s %-16s %9s %9s  %s" mode corner setup_ns hold_ns "worst setup end, worst hold end"]]
foreach row $final_rows {
  lassign $row final_mode corner_name setup setup_end hold hold_end
  lappend table_lines [format "%-6s %-16s %9.3f %9.3f  %s, %s" $final_mode $corner_name $setup $hold $setup_end $hold_end]
}
set heading "final timing of $level at grade $::env(GRADE): worst slack in ns, one mode and corner a session on parasitics extracted as the sign-off extracts them"
puts $heading
puts [join $table_lines "\n"]
set file [open $report_dir/final_timing.txt w]
puts $file "# $heading"
puts $file "# written by flow/finish.tcl; the sign-off's report.json gives setup_slack_MODE_CORNER_ns and hold_slack_MODE_CORNER_ns"
puts $file [join $table_lines "\n"]
close $file
