# Pictures of the ECO top with the ECO's cells and nets highlighted: the whole die and the north
# band. Run in the viewer's GUI mode with QT_QPA_PLATFORM=offscreen, since selections need it.
set build_dir $::env(BUILD_DIR)
set picture_dir $::env(PICTURE_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [glob $kit/sg13g2_sram/lef/RM_IHPSG13_2P_*.lef] {
  read_lef $lef
}
read_lef [file join [file dirname $build_dir] cgt_lane abstract cgt_lane.lef]
read_def $build_dir/final.def

# ECO cells in the first highlight colour, their nets in the second
set cells [select -type Inst -name "eco_clear_*" -highlight 0]
incr cells [select -type Inst -name "u_config_parser.clear_counters*" -highlight 0]
set nets [select -type Net -name "eco_clear_*" -highlight 1]
puts "picture: $cells cells and $nets nets highlighted"

# Band from the lanes' top edge to the die's, west to the switch region
set options {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set top [expr {double([$die yMax]) / $dbu}]

# In this mode the viewer writes a picture only of an area that it is given
set right [expr {double([$die xMax]) / $dbu}]
save_image -area [list 0 0 $right $top] -width 1600 {*}$options $picture_dir/altair_cgt_eco_1_1.png
save_image -area [list 0 [expr {$top - 320}] 2400 $top] -width 2400 {*}$options $picture_dir/altair_cgt_eco_1_1_band.png
puts "picture: $picture_dir/altair_cgt_eco_1_1.png $picture_dir/altair_cgt_eco_1_1_band.png"
exit
