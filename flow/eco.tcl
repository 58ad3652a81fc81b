source [file join [file dirname [info script]] settings.tcl]

# The trees stand, so the port delays follow them
set ::clock_tree_built 1
load_stage 6_route $repair_modes $repair_corners
source_stage_hooks
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# Routed wires extracted as the sign-off extracts them, in every scene
proc read_routed_parasitics {} {
  global report_dir
  write_def $report_dir/eco_routed.def
  extract_routed $report_dir/eco_routed.def $report_dir/eco_routed
  file delete $report_dir/eco_routed.def
  foreach scene [sta::scenes] {
    set corner_name [lindex [split [$scene name] _] end]
    read_spef -corner [$scene name] $report_dir/eco_routed_$corner_name.spef
  }
}

# Nets of a cell, to be routed again
set touched_nets {}
proc mark_nets {instance} {
  global touched_nets
  foreach iterm [$instance getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      dict set touched_nets [[$iterm getNet] getName] 1
    }
  }
}

# Cells that changed since a snapshot of names, masters and places: their nets are routed again,
# and they alone may move in legalization
proc placement_snapshot {} {
  global block
  set snapshot {}
  foreach instance [$block getInsts] {
    dict set snapshot [$instance getName] [list [[$instance getMaster] getName] [$instance getLocation]]
  }
  return $snapshot
}

proc changed_since {snapshot} {
  global block
  set changed {}
  foreach instance [$block getInsts] {
    set name [$instance getName]
    if {![dict exists $snapshot $name] ||
        [dict get $snapshot $name] ne [list [[$instance getMaster] getName] [$instance getLocation]]} {
      dict set changed $name 1
    }
  }
  return $changed
}

# Legalizes the changed cells with every other cell held, and routes their nets again
proc route_changes {changed} {
  global block report_dir fill_cells signal_layer_max touched_nets
  set held {}
  foreach instance [$block getInsts] {
    if {![dict exists $changed [$instance getName]] && [$instance getPlacementStatus] eq "PLACED"} {
      $instance setPlacementStatus LOCKED
      lappend held $instance
    }
  }
  detailed_placement
  foreach instance $held {
    $instance setPlacementStatus PLACED
  }
  foreach name [dict keys $changed] {
    set instance [$block findInst $name]
    if {$instance ne "NULL"} {
      mark_nets $instance
    }
  }
  foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $changed] cells changed, [dict size $touched_nets] nets routed again"
  global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt
  filler_placement $fill_cells
  check_placement
  global_connect
  require_supply_connections
  detailed_route -bottom_routing_layer Metal1 -top_routing_layer $signal_layer_max \
    -output_drc $report_dir/eco_drc.rpt
  set touched_nets {}
}

# Level's own changes on the routed layout
if {[file exists $flow_dir/eco_$level.tcl]} {
  source $flow_dir/eco_$level.tcl
} else {
  puts "eco: no changes of the level's own for $level"
}

# Last violations
# The route stage repairs on global routes and the flow's wire values. Once routed and extracted as
# the sign-off extracts them, a clean rebuild's top missed hold by 0.053 ns at fast on a scan input
# in functional mode (flat timing). Setup and hold are repaired once more here, in both modes at
# both corners, and only the changed cells move and have their nets routed again. The repairs see
# the sign-off's own extraction: on the router's, a lane lost 0.12 ns of setup at slow and the top
# gained 0.04 ns of hold (run record flow_correlation_2_0).
read_routed_parasitics
global_route -start_incremental
remove_fillers
set snapshot [placement_snapshot]
set_sram_hold_margin $repair_modes
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin [repair_hold_margin]

# Registers behind the inputs that match the patterns, through buffers and delay cells: their clock
# pins. A hardened block's clock pins stand for its registers behind such an input.
proc input_registers {patterns} {
  set block [ord::get_db_block]
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      continue
    }
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        set matched 1
      }
    }
    if {!$matched} {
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
        } elseif {[$master isBlock]} {
          foreach clock_port {clk_smp clk_d4} {
            if {[$master findMTerm $clock_port] ne "NULL"} {
              lappend pins [$instance getName]/$clock_port
            }
          }
        }
      }
    }
  }
  return $pins
}

# Inputs with the flat timing's allowance
# Flat timing counts an input's minimum delay from the mean clk_smp arrival over every register, the
# lanes' own among them, and the top's session, with the lanes as models, from the mean over the
# top's registers. In the release 3.0 build at e56693d flat timing read scan_in[8] into its chain's
# first register at -0.030 ns at fast in functional mode, where the top's sign-off read +0.034 ns.
# Those registers' hold is repaired once more with the allowance added to their hold uncertainty in
# functional mode; the constraints themselves are unchanged. The lanes' chains begin behind the top's
# scan inputs too, and in a build of release 3.4 flat timing read scan_in[6] into lane 3's first scan
# register at -0.001 ns at fast, so the lanes' clock pins behind those inputs take the allowance as
# well. In release 3.3's build every other lane input on those clocks had 0.47 ns of hold or more at
# fast in the flat timing, so the allowance adds nothing to them.
if {$flat_hold_allowance > 0} {
  set pins [lsort -unique [input_registers $flat_hold_inputs]]
  if {[llength $pins] == 0} {
    error "eco: no register behind the inputs $flat_hold_inputs"
  }
  set extra [expr {$hold_in_uncertainty ? $hold_margin - [repair_hold_margin] : 0.0}]
  set_mode func
  set_clock_uncertainty -hold [expr {$constraint_hold_uncertainty + $extra + $flat_hold_allowance}] [get_pins $pins]
  puts [format "eco: %d registers behind the inputs %s keep %.3f ns more hold in functional mode" \
    [llength $pins] $flat_hold_inputs $flat_hold_allowance]
  repair_timing -hold -hold_margin [repair_hold_margin]
  set_mode [lindex $repair_modes 0]
}
route_changes [changed_since $snapshot]
check_antennas -report_file $report_dir/eco_antenna.rpt

# Figures on the last extraction
read_routed_parasitics
report_stage_timing

write_db $build_dir/6_eco.odb
