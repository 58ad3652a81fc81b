source [file join [file dirname [info script]] settings.tcl]

load_stage 2_scan
set block [ord::get_db_block]

# Supply nets: the cells' VDD and VSS, the SRAMs' periphery, array and ground pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source $flow_dir/pdn_$level.tcl
pdngen

# Every supply pin on its net, and every net one connected grid
require_supply_connections
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $build_dir/3_pdn.odb
