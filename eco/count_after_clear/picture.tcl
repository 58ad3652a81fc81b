# Picture of the parser's region of the A1 top: the fix's nets in the first highlight colour, the
# released neighbours in the second, the used spares in the third; run with QT_QPA_PLATFORM=offscreen
# in the viewer's GUI mode, since selections need it
set build_dir $::env(BUILD_DIR)
set fix_dir $build_dir/fix
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [glob $kit/sg13g2_sram/lef/RM_IHPSG13_2P_*.lef] {
  read_lef $lef
}
read_lef [file join [file dirname $build_dir] cgt_lane abstract cgt_lane.lef]
read_def $build_dir/final.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc names {path} {
  set file [open $path]
  set found {}
  foreach line [split [read $file] "\n"] {
    if {[string trim $line] ne "" && ![string match #* $line]} {
      lappend found [lindex $line 0]
    }
  }
  close $file
  return $found
}

# Nets and cells, and the box around them
set released [names $fix_dir/released_nets.txt]
set box {}
proc grow {rect} {
  global box
  if {$box eq ""} {
    set box $rect
  } else {
    set box [list [expr {min([lindex $box 0], [lindex $rect 0])}] [expr {min([lindex $box 1], [lindex $rect 1])}] \
      [expr {max([lindex $box 2], [lindex $rect 2])}] [expr {max([lindex $box 3], [lindex $rect 3])}]]
  }
}
foreach name [names $fix_dir/changed_nets.txt] {
  set group [expr {$name in $released ? 1 : 0}]
  select -type Net -name $name -highlight $group
  foreach iterm [[$block findNet $name] getITerms] {
    set b [[$iterm getInst] getBBox]
    grow [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
  }
}
foreach name $released {
  select -type Net -name $name -highlight 1
}
set file [open $fix_dir/gate_map.txt]
foreach line [split [read $file] "\n"] {
  if {[llength $line] >= 3 && ![string match #* $line] && [lindex $line 0] ne "tie"} {
    select -type Inst -name [lindex $line 2] -highlight 2
  }
}
close $file

# The region with a margin
set margin [expr {30 * $dbu}]
set area [list [expr {double([lindex $box 0] - $margin) / $dbu}] [expr {double([lindex $box 1] - $margin) / $dbu}] \
  [expr {double([lindex $box 2] + $margin) / $dbu}] [expr {double([lindex $box 3] + $margin) / $dbu}]]
save_image -area $area -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} $::env(PICTURE)
puts "picture: $::env(PICTURE), area $area um"
