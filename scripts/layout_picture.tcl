# Picture of a layout from its DEF; run with QT_QPA_PLATFORM=offscreen
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set def_file $build_dir/4_place.def
if {[info exists ::env(DEF_FILE)]} {
  set def_file $::env(DEF_FILE)
}
set picture [file rootname $def_file].png
if {[info exists ::env(PICTURE)]} {
  set picture $::env(PICTURE)
}
set width 1600
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}

# Views
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [glob $kit/sg13g2_sram/lef/RM_IHPSG13_2P_*.lef] {
  read_lef $lef
}
if {$level eq "altair_cgt"} {
  read_lef [file join [file dirname $build_dir] cgt_lane abstract cgt_lane.lef]
}
read_def $def_file

# Supply wires left out, so that the cells show
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} $picture
puts "picture: $picture"
