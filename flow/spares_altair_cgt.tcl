# Areas: the regions of the band and the south strip by their own names, the channel under each
# output buffer, the rest of the band and the south strip
lassign $core_box core_x0 core_y0 core_x1 core_y1
foreach region [$block getRegions] {
  foreach boundary [$region getBoundaries] {
    lappend spare_areas [$region getName] [box_microns $boundary]
  }
}
set lane_top $core_y0
set lane_bottom $core_y1
foreach instance [$block getInsts] {
  if {[[$instance getMaster] getName] eq "cgt_lane"} {
    lassign [box_of $instance] x0 y0 x1 y1
    set lane_top [expr {max($lane_top, $y1)}]
    set lane_bottom [expr {min($lane_bottom, $y0)}]
  }
}
for {set port 0} {$port < 4} {incr port} {
  set buffer [$block findInst u_output_stage$port.u_output_buffer.u_macro]
  if {$buffer eq "NULL"} {
    error "spares: output buffer $port missing"
  }
  lassign [box_of $buffer] x0 y0 x1 y1
  lappend spare_areas channel$port [list $x0 $lane_top $x1 $y0]
}
lappend spare_areas band [list $core_x0 $lane_top $core_x1 $core_y1]
lappend spare_areas south [list $core_x0 $core_y0 $core_x1 $lane_bottom]

# Clock multiplexers: no spare cell within 30 um of them, where the clock roots and their padding
# stand. The multiplexers move as the padding is legalized, by 29 um in a trial of revision 3 with
# the plain odd half register, so the plan keeps 30 um more.
set multiplexer_reach 60.0
foreach instance [$block getInsts] {
  if {[string match u_clocking.u_mux_* [$instance getName]]} {
    lappend keep_outs [list "clock multiplexer [$instance getName]" [grow [box_of $instance] $multiplexer_reach $multiplexer_reach]]
  }
}
if {[llength [lsearch -all -glob [lmap entry $keep_outs {lindex $entry 0}] "clock multiplexer*"]] != 3} {
  error "spares: three clock multiplexers expected"
}

# Both metal-only fixes so far changed the configuration parser, and the second used both of its
# near groups, so each parser register gets two whole groups in reach
set spare_double_patterns {u_config_parser.*}
