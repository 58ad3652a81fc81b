# Areas: the south strip, the logic column west of the SRAMs and the spaces between and over the
# macros, each named by the unit under it
set unit_areas {u_phase_accumulator nco u_frequency_table gap u_input_buffer slot u_slot_control north}
set macros {}
foreach instance [$block getInsts] {
  if {[[$instance getMaster] isBlock]} {
    lappend macros [list [$instance getName] {*}[box_of $instance]]
  }
}
set macros [lsort -real -index 2 $macros]
set column_west [tcl::mathfunc::min {*}[lmap macro $macros {lindex $macro 1}]]
lassign $core_box core_x0 core_y0 core_x1 core_y1
lappend spare_areas south [list $core_x0 $core_y0 $core_x1 [lindex $macros 0 2]]
lappend spare_areas column [list $core_x0 $core_y0 $column_west $core_y1]
for {set index 0} {$index < [llength $macros]} {incr index} {
  set macro [lindex $macros $index]
  set above [expr {$index + 1 < [llength $macros] ? [lindex $macros [expr {$index + 1}] 2] : $core_y1}]
  set unit [lindex [split [lindex $macro 0] .] 0]
  if {![dict exists $unit_areas $unit]} {
    error "spares: no area name for the space over $unit"
  }
  lappend spare_areas [dict get $unit_areas $unit] [list $column_west [lindex $macro 4] $core_x1 $above]
}

# Port buffer rows: rows where at least four buffers of the lane's ports stand once legal, from the
# westmost to the eastmost of them
set port_rows {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [lsearch -exact {POWER GROUND} [$net getSigType]] >= 0} {
    continue
  }
  foreach iterm [$net getITerms] {
    set instance [$iterm getInst]
    if {![string match sg13g2_buf_* [[$instance getMaster] getName]]} {
      continue
    }
    lassign [box_of $instance] x0 y0 x1 y1
    set row [expr {round(($y0 - $core_y0) / $row_height)}]
    if {[dict exists $port_rows $row]} {
      lassign [dict get $port_rows $row] a0 a1 count
      dict set port_rows $row [list [expr {min($a0, $x0)}] [expr {max($a1, $x1)}] [expr {$count + 1}]]
    } else {
      dict set port_rows $row [list $x0 $x1 1]
    }
  }
}
# The legalization after the repairs moves port buffers between rows: in release 3.3's first build
# the lane's beat output buffers, spread over rows 344 to 350, left a spare group that stood clear of
# every port buffer row here inside row 347's span on the placed lane. Each row's keep-out therefore
# reaches port_row_margin rows below and above it.
set port_row_margin 3
dict for {row span} $port_rows {
  lassign $span x0 x1 count
  if {$count >= 4} {
    set y0 [expr {$core_y0 + ($row - $port_row_margin) * $row_height}]
    set y1 [expr {$core_y0 + ($row + 1 + $port_row_margin) * $row_height}]
    lappend keep_outs [list "port buffer row $row ($count buffers)" [list $x0 $y0 $x1 $y1]]
  }
}
