# Level and folders
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set flow_dir [file dirname [file normalize [info script]]]
set repository [file dirname $flow_dir]
file mkdir $build_dir

# The functional constraints of the level; FUNC_SDC points a trial run at another file
set func_sdc $repository/constraints/$level.func.sdc
if {[info exists ::env(FUNC_SDC)]} {
  set func_sdc $::env(FUNC_SDC)
}

# Kit files: the technology and cells as the flow platform packs them, which is what the sign-off
# reads back, and the SRAMs from the kit itself, since the platform has no two-port ones
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set cell_lib_dir $platform/lib
set sram_masters {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set site_name CoreSite

# Corner of this session; each session loads one
set corner slow
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

# Lane views that the top reads
set lane_abstract_dir [file join [file dirname $build_dir] cgt_lane abstract]
set lane_lef $lane_abstract_dir/cgt_lane.lef
set lane_lib $lane_abstract_dir/cgt_lane_$corner.lib

# Floorplan targets; utilization counts cells and macros over the core, at the top without the lanes
set utilization_target [dict get {cgt_lane 53 altair_cgt 50} $level]
set macro_channel_min 40.0
set macro_halo {2.4 3.78}

# Routing layers; Metal1 carries the rails and the cells' own pins
set signal_layer_min Metal2
set signal_layer_max [dict get {cgt_lane Metal5 altair_cgt TopMetal1} $level]
set supply_pin_layer [dict get {cgt_lane TopMetal1 altair_cgt TopMetal2} $level]
set pin_layer_vertical Metal2

# Tracks on the cells' grid: sites are 0.48 um wide and rows 3.78 um (nine 0.42 um steps) high
set track_pitch_x 0.48
set track_pitch_y 0.42

# Global routing capacity kept back, by layer; the top's band and strips need more of theirs
set routing_adjustments [dict get {
  cgt_lane {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
  altair_cgt {Metal2 0.3 Metal3 0.3 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
} $level]

# Cells kept out of placement and repair
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}

# Scan
set scan_flop_family sg13g2_sdfrbpq
set lockup_master sg13g2_dllrq_1
set tie_high_master sg13g2_tiehi
set scan_buffer_master sg13g2_buf_2
set scan_chain_ports [dict get {
  cgt_lane {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]}}
  altair_cgt {{scan_in[8] scan_out[8]} {scan_in[9] scan_out[9]}}
} $level]
set scan_chain_file $build_dir/scan_chains.txt
# First register of every reset synchronizer, which no chain may end on
set synchronizer_first_stage {*first_stage*}

# Placement
set place_density 0.60

proc read_libraries {} {
  global tech_lef cell_lef cell_lib_dir kit sram_masters corner cell_corners sram_corners level lane_lef lane_lib
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $sram_masters {
    read_lef $kit/sg13g2_sram/lef/$master.lef
  }
  if {$level eq "altair_cgt"} {
    read_lef $lane_lef
  }
  read_liberty $cell_lib_dir/sg13g2_stdcell_[dict get $cell_corners $corner].lib
  foreach master $sram_masters {
    read_liberty $kit/sg13g2_sram/lib/${master}_[dict get $sram_corners $corner].lib
  }
  if {$level eq "altair_cgt"} {
    read_liberty $lane_lib
  }
}

# Reads the constraints and stops on any object that they name and the design lacks
proc read_constraints {} {
  global func_sdc
  if {![file exists $func_sdc]} {
    error "constraints $func_sdc missing"
  }
  tee -variable sdc_messages [list read_sdc $func_sdc]
  set misses {}
  foreach line [split $sdc_messages "\n"] {
    if {[regexp {not found|matches nothing|does nothing|ERROR} $line]} {
      lappend misses $line
    }
  }
  if {[llength $misses] > 0} {
    error "constraints name [llength $misses] objects that the design lacks: [lindex $misses 0]"
  }
}

# Wire values from the technology LEF; on-chip variation and uncertainty come from the constraints
proc set_wire_values {} {
  set_wire_rc -signal -layer Metal3
  set_wire_rc -clock -layer Metal4
}

proc set_routing_settings {} {
  global signal_layer_min signal_layer_max routing_adjustments
  set_routing_layers -signal $signal_layer_min-$signal_layer_max
  foreach {layer adjustment} $routing_adjustments {
    set index [lsearch -exact {Metal2 Metal3 Metal4 Metal5 TopMetal1} $layer]
    if {$index <= [lsearch -exact {Metal2 Metal3 Metal4 Metal5 TopMetal1} $signal_layer_max]} {
      set_global_routing_layer_adjustment $layer $adjustment
    }
  }
}

# Opens the database of an earlier stage with its libraries and constraints
proc load_stage {name} {
  global build_dir dont_use_cells
  read_libraries
  read_db $build_dir/$name.odb
  read_constraints
  set_wire_values
  set_routing_settings
  set_dont_use $dont_use_cells
}

# Stops on endpoints that no constraint times; a port that a clock is defined on is a clock source
proc require_constrained_endpoints {} {
  set clock_sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_sources [get_full_name $source]
    }
  }
  tee -quiet -variable setup_messages {check_setup -unconstrained_endpoints -verbose}
  set count 0
  set listed {}
  foreach line [split $setup_messages "\n"] {
    if {[regexp {There (?:is|are) ([0-9]+) unconstrained endpoints?} $line match count]} {
      continue
    }
    if {$count > 0 && [regexp {^\s+(\S+)\s*$} $line match endpoint]} {
      lappend listed $endpoint
    }
  }
  set open_endpoints [expr {$count - [llength $listed]}]
  set named {}
  foreach endpoint $listed {
    if {[lsearch -exact $clock_sources $endpoint] < 0} {
      lappend named $endpoint
      incr open_endpoints
    }
  }
  if {$open_endpoints > 0} {
    error "$open_endpoints unconstrained endpoints: [lrange $named 0 9]"
  }
  puts "constraints: every endpoint timed, [llength $listed] clock outputs left aside"
}

# Stops on a supply pin that is on no net
proc require_supply_connections {} {
  set open_pins {}
  foreach instance [[ord::get_db_block] getInsts] {
    foreach iterm [$instance getITerms] {
      if {[lsearch -exact {POWER GROUND} [$iterm getSigType]] >= 0 && [$iterm getNet] eq "NULL"} {
        lappend open_pins [$instance getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $open_pins] > 0} {
    error "[llength $open_pins] supply pins are on no net: [lrange $open_pins 0 4]"
  }
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc database_units {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Rounds a length to a whole number of steps
proc snap {value step} {
  return [format %.3f [expr {round($value / $step) * $step}]]
}
