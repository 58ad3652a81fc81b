source [file join [file dirname [info script]] settings.tcl]

load_stage 4_place func $repair_corners
source_stage_hooks
set block [ord::get_db_block]

# A net named like an instance is renamed, because SPEF readers take its NET:NODE names for an
# instance's pins and drop the net's parasitics
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    set new_name ${name}_net
    while {[$block findNet $new_name] ne "NULL" || [$block findInst $new_name] ne "NULL"} {
      append new_name _
    }
    $net rename $new_name
    incr renamed
  }
}
puts "cts: $renamed nets renamed apart from instances of the same name"
estimate_parasitics -placement

# Clock trees
set tree_options [list -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew -buf_list $cts_buffers \
  -root_buf $cts_root_buffer]
if {$cts_leaf_buffer ne ""} {
  lappend tree_options -sink_clustering_buffer $cts_leaf_buffer
}
clock_tree_synthesis {*}$tree_options
report_cts

# Level's own steps on the trees, such as padding of roots
if {[file exists $flow_dir/cts_$level.tcl]} {
  source $flow_dir/cts_$level.tcl
}

# Port delays follow the tree from here on; the shift mode joins for the repairs
define_mode_scenes [lrange $repair_modes 1 end] $repair_corners
set_mode [lindex $repair_modes 0]
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $repair_modes
set_mode [lindex $repair_modes 0]
report_clock_figures func

# Timing repair in both modes at both corners
set_sram_hold_margin $repair_modes
repair_timing -setup -setup_margin $setup_margin {*}$cts_setup_options
repair_timing -hold -hold_margin [repair_hold_margin]
detailed_placement
check_placement
global_connect
require_supply_connections

# Figures
estimate_parasitics -placement
report_clock_figures func
report_stage_timing

write_db $build_dir/5_cts.odb
