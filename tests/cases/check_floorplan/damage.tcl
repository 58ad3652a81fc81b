# Damages a placed lane: a turned SRAM, a beam pin on the north edge, a cell in a halo, a broken chain
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [glob $kit/sg13g2_sram/lef/RM_IHPSG13_2P_*.lef] {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

# SRAM turned upside down
foreach instance [$block getInsts] {
  if {[string match u_input_buffer* [$instance getName]] && [[$instance getMaster] isBlock]} {
    set sram $instance
  }
}
$sram setPlacementStatus PLACED
$sram setOrient R180
$sram setPlacementStatus FIRM

# Beam pin on the north edge
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
place_pin -pin_name {in_data[5]} -layer Metal2 -location [list 100.32 [expr {double([$die yMax]) / $dbu - 0.5}]] -pin_size {0.2 1.0}

# Cell inside the halo under the slot control memory
foreach instance [$block getInsts] {
  if {[string match u_slot_control* [$instance getName]] && [[$instance getMaster] isBlock]} {
    set box [$instance getBBox]
  }
}
foreach instance [$block getInsts] {
  if {[[$instance getMaster] getName] eq "sg13g2_inv_1"} {
    $instance setLocation [expr {[$box xMin] + 100 * $dbu}] [expr {[$box yMin] - 2 * $dbu}]
    break
  }
}

# Chain 0 broken: its tenth flop takes its scan input from scan_in[1]
set lines [split [read [open $::env(CHAIN_FILE)]] "\n"]
set flop [lindex [split [lindex $lines 10] " "] 1]
set scan_data [[$block findInst $flop] findITerm SCD]
$scan_data disconnect
$scan_data connect [[$block findBTerm {scan_in[1]}] getNet]

write_def $::env(DAMAGED_DEF)
