# Utilization of one level: standard cells and macros over the core, without fill, decap or tap
source [file join [file dirname [file normalize [info script]]] checks_common.tcl]
set level $::env(LEVEL)

# Targets of the specification; UTILIZATION_TARGET tightens one for a test
set target [dict get {cgt_lane 53 altair_cgt 50} $level]
if {[info exists ::env(UTILIZATION_TARGET)]} {
  if {![string is double -strict $::env(UTILIZATION_TARGET)] || $::env(UTILIZATION_TARGET) > $target} {
    cannot_run "utilization $level" "UTILIZATION_TARGET '$::env(UTILIZATION_TARGET)' may only tighten $target%"
  }
  set target $::env(UTILIZATION_TARGET)
}
set def_file [level_def $level]
if {[info exists ::env(DEF_FILE)]} {
  set def_file $::env(DEF_FILE)
}

proc measure {def_file} {
  read_def $def_file
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set square [expr {double($dbu) * $dbu}]
  set areas {cells 0.0 srams 0.0 lanes 0.0 left_out 0.0}
  set counts {cells 0 srams 0 lanes 0 left_out 0 unplaced 0}
  foreach instance [$block getInsts] {
    set master [$instance getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $square}]
    set type [$master getType]
    set name [$master getName]
    if {[$master isBlock] && $name eq "cgt_lane"} {
      set kind lanes
    } elseif {[$master isBlock]} {
      set kind srams
    } elseif {$type in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match *decap* $name] || [string match *fill* $name]} {
      set kind left_out
    } elseif {[$master isCore]} {
      set kind cells
    } else {
      cannot_run utilization "instance [$instance getName] of $name has class $type, which the check does not sort"
    }
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
    dict incr counts $kind
    if {![$instance isPlaced]} {
      dict incr counts unplaced
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / $square - [dict get $areas lanes]}]
  set percent [expr {100.0 * ([dict get $areas cells] + [dict get $areas srams]) / $core_area}]
  return [list $percent $areas $counts $core_area]
}

# Design
read_physical_views $level
require_file utilization $def_file
lassign [measure $def_file] percent areas counts core_area

puts [format "figure utilization %s %s: %d cells %.0f um2, %d macros %.0f um2, left out %d fill, decap and tap cells %.0f um2" \
  $level $stage [dict get $counts cells] [dict get $areas cells] [dict get $counts srams] [dict get $areas srams] \
  [dict get $counts left_out] [dict get $areas left_out]]
if {$level eq "altair_cgt"} {
  puts [format "figure utilization %s %s: %d lanes, %.0f um2 taken off the core" $level $stage [dict get $counts lanes] [dict get $areas lanes]]
  if {[dict get $counts lanes] != 4} {
    verdict "lanes $level" 0 "[dict get $counts lanes] lane instances, 4 expected"
  }
}
verdict "placed $level $stage" [expr {[dict get $counts unplaced] == 0}] "[dict get $counts unplaced] instances without a place"

# Placed figure beside a later stage's, for the growth from placement on
if {[info exists ::env(UTILIZATION_FIGURE_ONLY)]} {
  puts [format "utilization figure %.2f" $percent]
  exit 0
}
if {$stage ne "place" && [file exists [file join [level_dir $level] 4_place.def]]} {
  set placed [exec env STAGE=place UTILIZATION_FIGURE_ONLY=1 [info nameofexecutable] -exit -no_splash [info script] 2>@1]
  if {![regexp {utilization figure ([0-9.]+)} $placed match placed_percent]} {
    cannot_run "utilization $level" "no figure from the placed layout"
  }
  puts [format "figure utilization %s place: %.2f%%, %+.2f points to %s" $level $placed_percent [expr {$percent - $placed_percent}] $stage]
} elseif {$stage ne "place"} {
  puts "note: utilization $level: no placed layout in [level_dir $level], so the growth from placement is not given"
}

# The target is a density to reach, not only a ceiling: a core sized for far less logic wastes the
# die, so the figure must lie within one point of it
set tolerance 1.0
verdict "utilization $level $stage" [expr {abs($percent - $target) <= $tolerance}] \
  [format "%.2f%% over a core of %.0f um2, target %s%% within %.1f points" $percent $core_area $target $tolerance]
finish_checks "utilization $level"
