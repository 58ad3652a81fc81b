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

# Product: B0, the design of record, or Altair-CGT Compact, whose slot control memory is a 256x32
# SRAM in place of B0's 512x32, with the outline derived again
set product b0
if {[info exists ::env(PRODUCT)] && $::env(PRODUCT) ne ""} {
  set product $::env(PRODUCT)
}
if {[lsearch -exact {b0 compact} $product] < 0} {
  error "product $product is neither b0 nor compact"
}

# Outline: the lane's size, from which the top's die follows, four lanes wide with their channels
# and 2.4 times as wide as high
set lane_size [dict get {b0 {983.52 1375.92} compact {960.48 1323.00}} $product]

# Heights in the lane's SRAM column from the south: the strip under it, the NCO's channel, the gap
# under the input buffer and the input time stage's channel. Compact's column is 82.8 um shorter and
# its lane 52.9 um, and its logic column is 23 um narrower, which put 115% of the router's capacity at
# the west mouth of the NCO's channel in its first build; 20 um of the height that the shorter column
# frees go to that channel.
set lane_column_gaps [dict get {b0 {170.0 100.0 60.0 100.0} compact {170.0 120.0 60.0 100.0}} $product]
set lane_channel 40.0
set south_strip 40.0
set die_aspect_ratio 2.4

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
# The scan stage writes the chains as stitched, and placement the final list with the spare flops
set stitched_chain_file $build_dir/scan_chains_stitched.txt
set scan_chain_file $build_dir/scan_chains.txt
# First register of every reset synchronizer, which no chain may end on
set synchronizer_first_stage {*first_stage*}

# Placement
set place_density 0.60

# Repairs of nets that switching neighbours disturb, from placement on. The router has one switch for
# resets, SRAM inputs and wires over hardened blocks together. The lane takes them. The top leaves
# them off: in the trial of runs/repairs_3_2.rst its placement repairs added 1,481 buffers in place
# of 838, its first global route around the output buffers went from 94 to 252 tracks over the
# adjusted capacity, and its tree put the leaf buffer of a lane's clk_d4 pin in the channel beside the
# lane, where that pin's Metal3 wire broke the antenna rule (ratio 311 against 200).
set coupling_repairs [dict get {cgt_lane 1 altair_cgt 0} $level]

# Spare cells for metal-only changes, placed in groups after global placement. A group's gates and
# ties are listed by name and master; its flops follow the clocks near it. A register counts as
# reached when the far corner of a group's rows lies within spare_reach of it, 20 um inside the
# specification's 250 um for the moves of registers in the later stages.
set spare_gates {
  nand2_0 sg13g2_nand2_1 nand2_1 sg13g2_nand2_1 nor2_0 sg13g2_nor2_1 nor2_1 sg13g2_nor2_1
  inv_0 sg13g2_inv_1 inv_1 sg13g2_inv_1 a22oi sg13g2_a22oi_1 xnor2 sg13g2_xnor2_1
  a21oi sg13g2_a21oi_1 o21ai sg13g2_o21ai_1 buf2 sg13g2_buf_2
}
set spare_ties {tielo_0 sg13g2_tielo tielo_1 sg13g2_tielo tiehi_0 sg13g2_tiehi tiehi_1 sg13g2_tiehi}
set spare_diode_master sg13g2_antennanp
set spare_flop_master sg13g2_sdfrbpq_1
set spare_tie_fanout 8
set spare_reach 230.0
set spare_lattice {20.0 5}
set spare_row_width 34.0

# Divider registers, clocked at the clk_smp root ahead of the trees, and so a tree of their own
set root_register_patterns {u_clocking.divider_d2* u_clocking.divider_d4* u_clocking.hold_count*}

# Clock tree
# The cells' fanout limit of 8 holds on clock nets too, so leaf clusters take eight sinks at most.
# The skew bound stops the builder from spending skew on data paths.
set cts_cluster_size 8
set cts_max_skew 0.15
set cts_root_buffer sg13g2_buf_16

# Registers on both sides of the lane's beat crossing, by which the lane's clk_d4 root is balanced:
# the input register on clk_d4 and the clk_smp registers that take its beat
set beat_launch {u_input_register.*}
set beat_capture {u_serializer.* u_sof_compare.*}

# The lane's tree takes only the two smallest buffers, with sg13g2_buf_2 at every leaf cluster. With
# the clock gates' branches to balance, the full list gave 32 sg13g2_buf_16 and 85 sg13g2_buf_8 in the
# lane's tree, and the tree's power rose from 2.37 to 2.83 mW at the workload; the two small buffers
# with buf_2 leaves gave the lane 31.05 mW in place of 32.01 mW (run record power_3_0).
set cts_buffers [dict get {
  cgt_lane {sg13g2_buf_2 sg13g2_buf_4}
  altair_cgt {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
} $level]
set cts_leaf_buffer [dict get {cgt_lane sg13g2_buf_2 altair_cgt {}} $level]

# Repair after the tree, in both modes at both corners
# Hold into the SRAMs keeps 0.1 ns in hand, by hold uncertainty on their clock pins in the repairs
# alone (the constraints give 0.05 to every pin), and every other end 0.02. A wider margin
# everywhere pads the outputs, which need 1 ns of hold in shift, past their functional setup budget.
set repair_modes {func shift}
set repair_corners {slow fast}
set hold_margin 0.02

# Hold in hand as uncertainty at the top
# With a margin of zero or more the router also pads every end that meets hold narrowly, for coupling
# and variation still to come. At the top's ECO stage that was 886 buffers (0.6 points of
# utilization) where 28 ends missed, on the sign-off's own extraction. The top's repairs keep the
# same margins as hold uncertainty instead (0.05 ns of the constraints and the margin, SRAM clock
# pins as below) and aim just under zero, which asks for no padding.
set constraint_hold_uncertainty 0.05
set hold_in_uncertainty [dict get {cgt_lane 0 altair_cgt 1} $level]
proc repair_hold_margin {} {
  global hold_in_uncertainty hold_margin
  return [expr {$hold_in_uncertainty ? -0.001 : $hold_margin}]
}

# Setup keeps 0.15 ns in hand at every repair. At 125 MHz the lane's rotator and SRAM reads end within
# 0.3 ns of the period, and a repair that stops at zero on the flow's estimates leaves them there.
set setup_margin 0.15

# The last setup repair, on the routed and extracted layout, keeps B0's margin in Compact. B0's
# layouts are released and keep their settings. Compact's narrower logic column spreads the rotator
# further from its operand registers, and in its first builds the extracted lane setup stood at
# +0.196 and +0.269 ns against B0's +0.396 ns.
set eco_setup_margin [dict get {b0 0.15 compact 0.40} $product]

# The top's setup closes by sizing after the tree. In the release 2.1 build its buffering step was
# taken back; in the first release 3.0 builds it swapped 496 buffers for 944 (3,700 um2, a quarter
# of a point of utilization) over one end that stood 1 ps short of the margin.
set cts_setup_options [dict get {cgt_lane {} altair_cgt {-skip_buffering}} $level]
set sram_hold_uncertainty 0.13

# Hold kept in hand at the registers behind some of the top's inputs, for the flat timing
# (flow/eco.tcl), which counts their minimum delay from the mean clk_smp arrival over every register,
# the lanes' among them. In Compact's first routed builds flat timing also read sync into
# u_clocking.sync_sampled 0.062 ns below the top's own figure, at -0.000 ns.
set flat_hold_allowance [dict get {cgt_lane 0.0 altair_cgt 0.09} $level]
set flat_hold_inputs [dict get {b0 {scan_in*} compact {scan_in* sync}} $product]
set sram_clock_pins {A_CLK B_CLK}

# The lane's reset registers take rst_smp_n and rst_d4_n at a minimum delay of 0 from the mean clock
# arrival, which the timer reads at a register of its own choice near the mean. The sign-off's choice
# can differ from the flow's by much of the tree's spread: on the first build with spare flops it
# timed the rst_d4_n removal at fast 0.045 ns later than the flow (-0.008 ns against +0.037 ns). The
# registers behind those ports keep 0.1 ns in hand like the SRAMs.
set reset_port_names {rst_smp_n rst_d4_n}
set mode_sdc [dict create func $func_sdc shift $repository/constraints/$level.shift.sdc]

# Slew held by the repairs on global routes, below the cells' own limits. In the lane the router's
# detours along the SRAMs' pin edges added more slew than the estimate saw: a frequency-table data pin
# read 0.638 ns at sign-off against its 0.595 ns limit with the repairs at the Liberty limits.
set repair_max_slew [dict get {cgt_lane 0.45 altair_cgt {}} $level]

# Routing finish: fill cells only, because decap cells break Metal1 spacing (M1.b)
set antenna_cell sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Routed parasitics and final timing
# A routed layout is extracted and timed in sessions of the sign-off's own extractor and timer, whose
# command the make flow gives in SIGNOFF_SESSION. On the same lane wires the router's extraction
# read 2.6% more capacitance, and its timer counts a port delay's reference register at the other
# end of its on-chip variation (run record flow_correlation_2_0). The rules hold one nominal set,
# model 0, and each corner's copy scales its capacitance as the sign-off's files do.
set extraction_rules $platform/rcx_patterns.rules
set spef_spread {typ 1.0 slow 1.12 fast 0.88}
set final_modes {func shift}
set final_corners {slow typ fast}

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

# Reads the views of several corners into one session; each corner's Liberty files are kept for
# the scenes that time it. The top's shift scenes take the lane's shift-mode model, whose scan and
# reset arcs the functional one lacks.
proc read_scene_libraries {corners} {
  global tech_lef cell_lef cell_lib_dir kit sram_masters cell_corners sram_corners level lane_abstract_dir
  global scene_libraries lane_libraries
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $sram_masters {
    read_lef $kit/sg13g2_sram/lef/$master.lef
  }
  if {$level eq "altair_cgt"} {
    read_lef $lane_abstract_dir/cgt_lane.lef
  }
  set scene_libraries {}
  foreach corner_name $corners {
    set files [list $cell_lib_dir/sg13g2_stdcell_[dict get $cell_corners $corner_name].lib]
    foreach master $sram_masters {
      lappend files $kit/sg13g2_sram/lib/${master}_[dict get $sram_corners $corner_name].lib
    }
    foreach file $files {
      read_liberty $file
    }
    dict set scene_libraries $corner_name $files
    if {$level eq "altair_cgt"} {
      foreach {mode_name prefix} {func cgt_lane shift cgt_lane_shift} {
        set file $lane_abstract_dir/${prefix}_$corner_name.lib
        read_liberty $file
        dict set lane_libraries $mode_name $corner_name $file
      }
    }
  }
}

# One scene for each mode and corner, named MODE_CORNER. The scenes come before the constraints,
# whose port delays are read against the clock arrival in each scene of their mode.
proc define_mode_scenes {modes corners} {
  global scene_libraries lane_libraries level
  foreach mode $modes {
    set_mode $mode
  }
  foreach mode $modes {
    foreach corner_name $corners {
      set libraries [dict get $scene_libraries $corner_name]
      if {$level eq "altair_cgt"} {
        lappend libraries [dict get $lane_libraries $mode $corner_name]
      }
      define_scene ${mode}_$corner_name -mode $mode -liberty $libraries
    }
  }
}

# Reads the constraints, the functional ones or those of the modes given, and stops on any object
# that they name and the design lacks
proc read_constraints {{modes {}}} {
  global func_sdc mode_sdc
  set sdc_messages ""
  if {[llength $modes] == 0} {
    if {![file exists $func_sdc]} {
      error "constraints $func_sdc missing"
    }
    tee -variable sdc_messages [list read_sdc $func_sdc]
  }
  foreach mode $modes {
    set file [dict get $mode_sdc $mode]
    if {![file exists $file]} {
      error "constraints $file missing"
    }
    tee -variable mode_messages [list read_sdc -mode $mode $file]
    append sdc_messages $mode_messages
  }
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

# Opens the database of an earlier stage with its libraries and constraints, at the session's
# corner, or in the modes and at the corners given
proc load_stage {name {modes {}} {corners {}}} {
  global build_dir dont_use_cells
  if {[llength $modes] > 0} {
    read_scene_libraries $corners
    read_db $build_dir/$name.odb
    define_mode_scenes $modes $corners
    read_constraints $modes
    set_mode [lindex $modes 0]
  } else {
    read_libraries
    read_db $build_dir/$name.odb
    read_constraints
  }
  set_wire_values
  set_routing_settings
  set_dont_use $dont_use_cells
}

# Hold uncertainty on the SRAMs' clock pins in every mode, for the repairs, and on the clock pins of
# the registers behind the reset ports
proc set_sram_hold_margin {modes} {
  global sram_masters sram_hold_uncertainty sram_clock_pins reset_port_names hold_in_uncertainty hold_margin
  global constraint_hold_uncertainty
  set block [ord::get_db_block]
  set pins {}
  foreach instance [$block getInsts] {
    if {[lsearch -exact $sram_masters [[$instance getMaster] getName]] >= 0} {
      foreach pin $sram_clock_pins {
        lappend pins [$instance getName]/$pin
      }
    }
  }
  foreach port $reset_port_names {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} {
      continue
    }
    set nets [list [$bterm getNet]]
    while {[llength $nets] > 0} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set instance [$iterm getInst]
        set master [$instance getMaster]
        if {[regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
          lappend nets [[$instance getFirstOutput] getNet]
        } elseif {[$master findMTerm CLK] ne "NULL"} {
          lappend pins [$instance getName]/CLK
        }
      }
    }
  }
  set extra 0.0
  if {$hold_in_uncertainty} {
    set extra [expr {$hold_margin - [repair_hold_margin]}]
  }
  foreach mode $modes {
    set_mode $mode
    if {$hold_in_uncertainty} {
      set_clock_uncertainty -hold [expr {$constraint_hold_uncertainty + $extra}] [all_clocks]
    }
    set_clock_uncertainty -hold [expr {$sram_hold_uncertainty + $extra}] [get_pins $pins]
  }
  set_mode [lindex $modes 0]
}

# Runs a flow script in a session of the sign-off's extractor and timer, with the environment
# variables given, and returns its log; a failed session stops the stage
proc run_signoff_session {script log_file variables} {
  if {![info exists ::env(SIGNOFF_SESSION)] || $::env(SIGNOFF_SESSION) eq ""} {
    error "SIGNOFF_SESSION gives no command for [file tail $script]"
  }
  set saved {}
  foreach {name value} $variables {
    if {[info exists ::env($name)]} {
      dict set saved $name $::env($name)
    }
    set ::env($name) $value
  }
  set failed [catch {exec {*}$::env(SIGNOFF_SESSION) $script > $log_file 2>@1} message]
  foreach {name value} $variables {
    unset ::env($name)
  }
  dict for {name value} $saved {
    set ::env($name) $value
  }
  set file [open $log_file]
  set text [read $file]
  close $file
  if {$failed || ![regexp -line {^session finished$} $text]} {
    error "[file tail $script] failed, see $log_file: [lindex [split [string trim $message] "\n"] end]"
  }
  return $text
}

# Parasitics of a routed DEF at every corner, PREFIX_CORNER.spef
proc extract_routed {def_file prefix} {
  global flow_dir build_dir
  file mkdir $build_dir/logs
  set text [run_signoff_session $flow_dir/parasitics.tcl $build_dir/logs/[file tail $prefix]_extraction.log \
    [list PARASITICS_DEF $def_file PARASITICS_PREFIX $prefix]]
  puts [lindex [regexp -all -inline -line {^parasitics: .*$} $text] end]
}

# The tool layer's own settings for the repairs from the clock tree on, which the make flow names
proc source_stage_hooks {} {
  if {[info exists ::env(STAGE_HOOKS)] && $::env(STAGE_HOOKS) ne ""} {
    uplevel #0 [list source $::env(STAGE_HOOKS)]
  }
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

# Clock latency of each register clock pin of a clock at one corner, midway between early and
# late; SRAM clock pins are left out
proc register_clock_latencies {clock_name corner_name} {
  set latencies {}
  foreach pin [all_registers -rise_clock [get_clocks $clock_name] -edge_triggered -clock_pins] {
    set master [[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]] getMaster]
    if {[$master isBlock]} {
      continue
    }
    with_output_to_variable text {report_arrival -scene $corner_name -digits 4 $pin}
    if {[regexp "\\($clock_name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text match early late]} {
      dict set latencies [get_full_name $pin] [expr {($early + $late) / 2}]
    }
  }
  return $latencies
}

# Mean of those latencies over the registers whose clock pins match one of the patterns
proc mean_register_latency {clock_name corner_name patterns} {
  set total 0.0
  set count 0
  dict for {pin latency} [register_clock_latencies $clock_name $corner_name] {
    foreach pattern $patterns {
      if {[string match $pattern $pin]} {
        set total [expr {$total + $latency}]
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "no $clock_name registers match $patterns"
  }
  return [expr {$total / $count}]
}

# Mean clock arrival at the cells on the net of a clock's source port, midway between early and
# late; empty for a clock that is not defined on a port of this level
proc port_load_latency {clock_name corner_name} {
  set times {}
  foreach source [get_property [get_clocks $clock_name] sources] {
    if {![get_property $source is_port]} {
      continue
    }
    set net [[ord::get_db_block] findNet [get_full_name $source]]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      with_output_to_variable text {report_arrival -scene $corner_name -digits 4 $pin}
      if {[regexp "\\($clock_name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text match early late]} {
        lappend times [expr {($early + $late) / 2}]
      }
    }
  }
  if {[llength $times] == 0} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Lane's beat crossing: how much later the registers that take the beat see clk_smp than the input
# register sees clk_d4, each counted from the loads of its clock port. The port nets are left out
# because their delay depends on the top's driver: the lane's constraints drive them with a small
# buffer, and the top with its tree's.
proc beat_crossing_gap {corner_name} {
  global beat_launch beat_capture
  set capture [expr {[mean_register_latency clk_smp $corner_name $beat_capture] - [port_load_latency clk_smp $corner_name]}]
  set launch [expr {[mean_register_latency clk_d4 $corner_name $beat_launch] - [port_load_latency clk_d4 $corner_name]}]
  return [expr {$capture - $launch}]
}

# Insertion delay and spread of every clock at every corner of a mode, and the skew between the
# registers of two clocks that exchange data
proc report_clock_figures {{mode ""}} {
  set scenes [sta::scenes]
  if {$mode ne ""} {
    set_mode $mode
    set scenes [get_scenes -modes $mode]
  }
  foreach scene $scenes {
    set corner_name [$scene name]
    set all_latencies {}
    foreach clock [all_clocks] {
      set clock_name [get_name $clock]
      set latencies [register_clock_latencies $clock_name $corner_name]
      if {[dict size $latencies] == 0} {
        continue
      }
      set values [dict values $latencies]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      puts [format "clock %s %s: %d registers, insertion %.3f ns mean, %.3f to %.3f, spread %.3f" \
        $clock_name $corner_name [llength $values] $mean $low $high [expr {$high - $low}]]

      # A clock that enters at a port of a block is also measured from the cells on that port's
      # net, whose arrival includes the driving cell of the constraints. Behind them the registers
      # lie as they will in the level above.
      set port_loads [port_load_latency $clock_name $corner_name]
      if {$port_loads ne ""} {
        puts [format "clock %s %s: registers %.3f to %.3f ns behind the port's loads at %.3f ns" $clock_name \
          $corner_name [expr {$low - $port_loads}] [expr {$high - $port_loads}] $port_loads]
      }
      set all_latencies [dict merge $all_latencies $latencies]
    }

    # Launch and capture registers on paths between two clocks
    foreach launch [all_clocks] {
      foreach capture [all_clocks] {
        if {$launch eq $capture} {
          continue
        }
        set paths [find_timing_paths -from $launch -to $capture -path_delay min -scene $corner_name \
          -group_path_count 100000 -endpoint_path_count 1]
        set worst 0.0
        set worst_pair {}
        set count 0
        foreach path $paths {
          set start [get_property $path startpoint]
          set end [get_property $path endpoint]
          if {[get_property $start is_port] || [get_property $end is_port]} {
            continue
          }
          set start_clock [get_full_name [get_cells -of_objects $start]]/CLK
          set end_clock [get_full_name [get_cells -of_objects $end]]/CLK
          if {![dict exists $all_latencies $start_clock] || ![dict exists $all_latencies $end_clock]} {
            continue
          }
          incr count
          set skew [expr {[dict get $all_latencies $end_clock] - [dict get $all_latencies $start_clock]}]
          if {abs($skew) > abs($worst)} {
            set worst $skew
            set worst_pair [list $start_clock $end_clock]
          }
        }
        if {$count > 0} {
          puts [format "clock %s to %s %s: %d register pairs, worst skew %.3f ns (%s)" \
            [get_name $launch] [get_name $capture] $corner_name $count $worst [join $worst_pair " to "]]
        }
      }
    }
  }
}

# Setup, hold and limits at every corner, and the area
proc report_stage_timing {} {
  foreach scene [sta::scenes] {
    set corner_name [$scene name]
    puts "timing at the $corner_name corner"
    report_checks -path_delay max -scene $corner_name -format full_clock_expanded -digits 3
    report_checks -path_delay min -scene $corner_name -format full_clock_expanded -digits 3
    foreach {side check} {max setup min hold} {
      set paths [find_timing_paths -path_delay $side -scene $corner_name -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0.0]
      set total 0.0
      foreach path $paths {
        set total [expr {$total + [get_property $path slack]}]
      }
      set worst [find_timing_paths -path_delay $side -scene $corner_name -sort_by_slack -group_path_count 1]
      puts [format "%s %s: worst slack %.3f ns, total negative %.3f ns, %d endpoints failing" \
        $check $corner_name [get_property [lindex $worst 0] slack] $total [llength $paths]]
    }
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_design_area
  report_utilization
}

# Utilization counts cells and SRAMs over the core, less the lanes' footprints at the top; fill
# cells are left out
proc report_utilization {} {
  global sram_masters utilization_target
  set block [ord::get_db_block]
  set cell_area 0.0
  set sram_area 0.0
  set lane_area 0.0
  foreach instance [$block getInsts] {
    set master [$instance getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[lsearch -exact $sram_masters [$master getName]] >= 0} {
      set sram_area [expr {$sram_area + $area}]
    } elseif {[$master isBlock]} {
      set lane_area [expr {$lane_area + $area}]
    } elseif {[$master isCore] && ![$master isFiller]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]] - $lane_area}]
  puts [format "utilization: cells %.0f um2, SRAMs %.0f um2, core %.0f um2 without lanes, %.1f%% (target %s%%)" \
    $cell_area $sram_area $core_area [expr {100.0 * ($cell_area + $sram_area) / $core_area}] $utilization_target]
}
