# Damages a placed lane: a turned SRAM, a beam pin on the north edge, a cell in a halo, a broken chain,
# a spare group out of reach, a spare tie with too many loads, a spare flop on the other clock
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
  if {[[$instance getMaster] getName] eq "sg13g2_inv_1" && [$instance getPlacementStatus] eq "PLACED"} {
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

# Spare groups by name, and the northmost moved 600 um south, out of reach of the registers by the
# north edge
set spare_groups {}
foreach instance [$block getInsts] {
  if {[regexp {^(spare_[a-z0-9]+_[0-9]+)_(.+)$} [$instance getName] match group kind]} {
    dict set spare_groups $group $kind $instance
  }
}
set north_group ""
set north_y 0
dict for {group kinds} $spare_groups {
  set y [lindex [[dict get $kinds nand2_0] getLocation] 1]
  if {$y > $north_y} {
    set north_group $group
    set north_y $y
  }
}
dict for {kind instance} [dict get $spare_groups $north_group] {
  lassign [$instance getLocation] x y
  $instance setPlacementStatus PLACED
  $instance setLocation $x [expr {$y - 600 * $dbu}]
}

# Another group's low inputs all on its first tie-low cell
set tie_group [lindex [dict keys $spare_groups] 0]
set kinds [dict get $spare_groups $tie_group]
set first_net [[[dict get $kinds tielo_0] findITerm L_LO] getNet]
set second_net [[[dict get $kinds tielo_1] findITerm L_LO] getNet]
foreach iterm [$second_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $first_net
  }
}

# A clk_d4 spare flop clocked by clk_smp, while its chain neighbours stay on clk_d4
foreach instance [$block getInsts] {
  if {[string match spare_*_flop_clk_d4 [$instance getName]]} {
    set clock_pin [$instance findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect [[$block findBTerm clk_smp] getNet]
    break
  }
}

write_def $::env(DAMAGED_DEF)
