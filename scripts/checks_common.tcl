# Shared by the own checks: stage files, verdict lines, fail on missing input
set scripts_dir [file dirname [file normalize [info script]]]
set repository [file dirname $scripts_dir]
set build [file join $repository build]
if {[info exists ::env(BUILD)]} {
  set build [file normalize $::env(BUILD)]
}

# Layout stage, by the Makefile's stage names
set stage finish
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}
set stage_files {place 4_place cts 5_cts route 6_route finish final}
if {![dict exists $stage_files $stage]} {
  puts "FAIL stage: cannot run, unknown stage '$stage' (one of [dict keys $stage_files])"
  exit 1
}
set stage_file [dict get $stage_files $stage]
set tree_built [expr {$stage in {cts route finish}}]

# Results of the own checks
set checks_dir [file join $build checks $stage]
if {[info exists ::env(CHECKS_DIR)]} {
  set checks_dir [file normalize $::env(CHECKS_DIR)]
}

# Kit views
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_masters {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set cell_corners {slow slow_1p08V_125C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C fast fast_1p32V_m55C}
set lane_lef [file join $build cgt_lane abstract cgt_lane.lef]
set lane_instances {u_lane0 u_lane1 u_lane2 u_lane3}

set failures 0
proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc cannot_run {name reason} {
  puts "FAIL $name: cannot run, $reason"
  exit 1
}

proc require_file {name path} {
  if {![file exists $path]} {
    cannot_run $name "$path missing"
  }
  return $path
}

proc finish_checks {name} {
  global failures
  if {$failures > 0} {
    puts "$name: $failures failures"
    exit 1
  }
  puts "$name: every target met"
}

# Folder of a level's layouts; TOP_DIR points the top's checks at another build of it, such as an ECO's
proc level_dir {level} {
  global build
  if {$level eq "altair_cgt" && [info exists ::env(TOP_DIR)]} {
    return [file normalize $::env(TOP_DIR)]
  }
  return [file join $build $level]
}

# Layout of a level at this stage, as DEF
proc level_def {level} {
  global stage_file
  return [file join [level_dir $level] $stage_file.def]
}

# Netlist of a level: the flow's final netlist once routed, else one written from the DEF;
# NETLIST_<level> points a test at a damaged copy
proc level_netlist {level} {
  global stage checks_dir
  if {[info exists ::env(NETLIST_$level)]} {
    return $::env(NETLIST_$level)
  }
  if {$stage eq "finish"} {
    return [file join [level_dir $level] final.v]
  }
  return [file join $checks_dir views $level netlist.v]
}

# Parasitics of a level at a corner: signoff's extraction when PARASITICS=signoff, else our own. The
# sign-off run of a level's layouts is named after their folder.
proc level_spef {level corner} {
  global build checks_dir
  if {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "signoff"} {
    set pattern [file join $build signoff [file tail [level_dir $level]] parasitics $corner*.spef]
    set found [glob -nocomplain $pattern]
    if {[llength $found] != 1} {
      cannot_run parasitics "[llength $found] files match $pattern"
    }
    return [lindex $found 0]
  }
  return [file join $checks_dir views $level $corner.spef]
}

proc read_physical_views {level} {
  global platform kit sram_masters lane_lef
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach master $sram_masters {
    read_lef $kit/sg13g2_sram/lef/$master.lef
  }
  if {$level eq "altair_cgt"} {
    read_lef [require_file lane_abstract $lane_lef]
  }
}

proc read_timing_views {corner} {
  global platform kit sram_masters cell_corners sram_corners
  read_liberty $platform/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
  foreach master $sram_masters {
    read_liberty $kit/sg13g2_sram/lib/${master}_[dict get $sram_corners $corner].lib
  }
}
