# Outline from the settings; the core keeps a row and ten sites from the edge
set lane_width [snap [lindex $lane_size 0] $site_width]
set lane_height [snap [lindex $lane_size 1] $row_height]
set margin_x [expr {10 * $site_width}]
set margin_y $row_height
make_outline [list 0 0 $lane_width $lane_height] \
  [list $margin_x $margin_y [expr {$lane_width - $margin_x}] [expr {$lane_height - $margin_y}]]

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]

# SRAM column
set phase_accumulator [find_unit u_phase_accumulator* $sram_masters]
set frequency_table [find_unit u_frequency_table* $sram_masters]
set input_buffer [find_unit u_input_buffer* $sram_masters]
set slot_control [find_unit u_slot_control* $sram_masters]

# The column stands against the core's east edge. The phase accumulator (MX) and frequency table
# (R0) face one channel that holds the NCO's registers, the input buffer (MX) and slot control (R0)
# another that holds the input time stage.
lassign $lane_column_gaps south_strip nco_channel middle_gap slot_channel
set column_east $core_right

set y [snap [expr {$core_bottom + $south_strip}] $row_height]
place_block $phase_accumulator [expr {$column_east - [width_of $phase_accumulator]}] $y MX

set y [snap [expr {$y + [height_of $phase_accumulator] + $nco_channel}] $row_height]
place_block $frequency_table [expr {$column_east - [width_of $frequency_table]}] $y R0

set y [snap [expr {$y + [height_of $frequency_table] + $middle_gap}] $row_height]
place_block $input_buffer [expr {$column_east - [width_of $input_buffer]}] $y MX

set y [snap [expr {$y + [height_of $input_buffer] + $slot_channel}] $row_height]
place_block $slot_control [expr {$column_east - [width_of $slot_control]}] $y R0

set north_strip [expr {$core_top - $y - [height_of $slot_control]}]
if {$north_strip < $macro_channel_min} {
  error "north strip of [format %.1f $north_strip] um is under $macro_channel_min um"
}

# Input register and serializer, which hold the crossing from clk_d4 to clk_smp, in the south strip
# by the clock pins
set crossing_reach 200.0
set middle [expr {$lane_width / 2}]
make_region crossing {u_input_register* u_serializer*} [list [list \
  $core_left $core_bottom [expr {$middle + $crossing_reach}] [expr {$core_bottom + $south_strip - [lindex $macro_halo 1]}]]]

# South pins: both clocks at the middle of the edge, and the beam input west of them, in_data bit 0
# first, then sof, valid and type, ending five tracks short of clk_smp, under the top's own pins
set pin_pitch_south 4.8
set clock_x [snap $middle $track_pitch_x]
set beam_ports [ports_of {in_data in_sof in_valid in_type}]
set x [expr {$clock_x - 5 * $track_pitch_x - ([llength $beam_ports] - 1) * $pin_pitch_south}]
if {$x < $margin_x} {
  error "beam input pins start at [format %.2f $x] um, west of the core"
}
place_pin_row $beam_ports south $x $pin_pitch_south
place_pin_row {clk_smp clk_d4} south $clock_x [expr {20 * $track_pitch_x}]

# North pins, grouped by interface, west to east, over the logic column west of the 512x32 SRAMs.
# At the top an output buffer of that size covers the band over the lane's east end, so pins there
# could reach the band only through the channel under that buffer. Groups stand six tracks apart,
# or as far as the column allows: Compact's slot control memory is wider and its lane narrower.
set north_groups {
  {beat_data beat_sof beat_config beat_valid}
  {rst_smp_n rst_d4_n}
  {scan_en test_mode scan_in scan_out}
  {frame_bin frame_number frame_run frame_mismatch}
  {page_frequency page_slot}
  {probe_subchannel probe_phase}
  {lane_index}
  {table_write table_select table_page table_address table_data table_copy table_busy}
  {slot_data slot_bin slot_port slot_mute slot_tag slot_valid}
}
set pin_pitch_north [expr {2 * $track_pitch_x}]
set field_gap [expr {6 * $track_pitch_x}]
set north_count 0
foreach group $north_groups {
  incr north_count [llength [ports_of $group]]
}
set column_west $core_right
foreach instance [list $phase_accumulator $frequency_table $input_buffer $slot_control] {
  if {[[$instance getMaster] getName] eq "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
    set column_west [expr {min($column_west, [microns [[$instance getBBox] xMin]])}]
  }
}
set field_west [expr {$core_left + $field_gap}]
set field_east [expr {$column_west - $field_gap}]

# A group follows the last pin of the one before by the gap alone
set group_steps [expr {[llength $north_groups] - 1}]
set pins_span [expr {($north_count - 1 - $group_steps) * $pin_pitch_north}]
set group_gap $field_gap
if {$pins_span + $group_steps * $group_gap > $field_east - $field_west} {
  set group_gap [expr {floor(($field_east - $field_west - $pins_span) / $group_steps / $track_pitch_x) * $track_pitch_x}]
  puts "floorplan: north pin groups [format %.2f $group_gap] um apart"
}
if {$group_gap < $pin_pitch_north} {
  error "north pins need [format %.1f [expr {$pins_span + $group_steps * $pin_pitch_north}]] um beside the SRAM column, which leaves [format %.1f [expr {$field_east - $field_west}]] um"
}
set north_span [expr {($north_count - 1) * $pin_pitch_north + $group_steps * $group_gap}]
set x [expr {max($field_west, [snap [expr {($field_west + $field_east - $north_span) / 2}] $track_pitch_x])}]
foreach group $north_groups {
  set x [place_pin_row [ports_of $group] north $x $pin_pitch_north]
  set x [expr {$x - $pin_pitch_north + $group_gap}]
}

# Every port placed
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place"
  }
}
