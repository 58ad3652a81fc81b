# Damages the routed top: every spare group named after the parser moves 1500 um east or west,
# whichever stays on the die, so parser registers lose their second group in reach
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [glob $kit/sg13g2_sram/lef/RM_IHPSG13_2P_*.lef] {
  read_lef $lef
}
read_lef $::env(LANE_LEF)
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]

set moved 0
foreach instance [$block getInsts] {
  if {[string match spare_parser_* [$instance getName]]} {
    lassign [$instance getLocation] x y
    set shift [expr {$x < $die_middle ? 1500 * $dbu : -1500 * $dbu}]
    $instance setPlacementStatus PLACED
    $instance setLocation [expr {$x + $shift}] $y
    incr moved
  }
}
if {$moved == 0} {
  puts "damage: no spare group of the parser found"
  exit 1
}
puts "damage: $moved cells of the parser's spare groups moved"
write_def $::env(DAMAGED_DEF)
