source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow settings.tcl]

# One routing round of fix A1 on the patched DEF: every net but the changed ones and the neighbours
# released so far is held as special wiring, the rest is routed on the fix's layers, and the round
# ends clean or names the neighbours to release next
set fix_dir $build_dir/fix
set fix_layers {Metal1 Metal2 Metal3 Metal4}
set round $::env(FIX_ROUND)

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_lef $lane_lef
read_def $fix_dir/patched.def
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc read_names {path} {
  set names {}
  if {[file exists $path]} {
    set file [open $path]
    foreach line [split [read $file] "\n"] {
      if {[string trim $line] ne "" && ![string match #* $line]} {
        dict set names [lindex $line 0] [lrange $line 1 end]
      }
    }
    close $file
  }
  return $names
}
set changed [read_names $fix_dir/changed_nets.txt]
set released [read_names $fix_dir/released_nets.txt]
proc routed_nets {} {
  global changed released
  return [concat [dict keys $changed] [dict keys $released]]
}
foreach name [routed_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "fix: round $round: net $name is not in the patched DEF"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Held wiring
# The router moves neighbours and clock trunks on every layer, so every net but the changed ones and
# the released neighbours, clock nets included, becomes special here, with its routed shapes as
# special wiring. Only those nets are then routed, and only their wiring leaves this session.
set path_iterator [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
# Patches (RECT in the DEF) are not among a wire's path shapes, so they are read from the DEF
set tech [[ord::get_db] getTech]
set net_patches {}
set file [open $fix_dir/patched.def]
set in_nets 0
while {[gets $file line] >= 0} {
  if {[string match "NETS *" $line]} {
    set in_nets 1
  } elseif {[string match "END NETS*" $line]} {
    break
  } elseif {$in_nets} {
    if {[regexp {^\s+- (\S+)} $line match name]} {
      set net_name $name
    }
    if {[regexp {(\S+)(?: TAPER| TAPERRULE \S+| STYLE \d+| MASK \d+)* \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} \
      $line match layer x y x0 y0 x1 y1]} {
      if {[$tech findLayer $layer] eq "NULL"} {
        error "fix: patch on an unknown layer in $fix_dir/patched.def: $line"
      }
      dict lappend net_patches $net_name $layer $x $y $x0 $y0 $x1 $y1
    } elseif {[string match "* RECT *" $line]} {
      error "fix: unread patch in $fix_dir/patched.def: $line"
    }
  }
}
close $file
set held 0
set patches 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]] || [dict exists $released [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special_wire [odb::dbSWire_create $net ROUTED]
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] x y
          odb::dbSBox_create $special_wire $via $x $y NONE
        } else {
          set box [$shape getBox]
          odb::dbSBox_create $special_wire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
      }
    }
    if {[dict exists $net_patches [$net getName]]} {
      foreach {layer x y x0 y0 x1 y1} [dict get $net_patches [$net getName]] {
        odb::dbSBox_create $special_wire [$tech findLayer $layer] [expr {$x + $x0}] [expr {$y + $y0}] \
          [expr {$x + $x1}] [expr {$y + $y1}] NONE
        incr patches
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "fix: $held nets held as special wiring, $patches patches among their shapes"

# Route the changed nets on the fix's layers
# The router takes a pin's access from the cell alone, so held wiring beside a changed pin can shut
# it in or leave a routing rule marker that no route can clear. The held neighbours there are then
# released for the next round, except one with wiring on a held layer or on a clock, which stays.
proc next_releases {boxes reason} {
  global block fix_layers
  set found {}
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set near 0
    set held_layer 0
    foreach special_wire [$net getSWires] {
      foreach box [$special_wire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layer [[$via getTopLayer] getName]
        } else {
          set layer [[$box getTechLayer] getName]
        }
        if {$layer ni $fix_layers} {
          set held_layer 1
        }
        foreach area $boxes {
          lassign $area x0 y0 x1 y1
          if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
            set near 1
          }
        }
      }
    }
    if {!$near} {
      continue
    }
    set clock 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    if {$held_layer || $clock} {
      puts "fix: round $::round: [plain [$net getName]] lies at $reason but stays held ([expr {$clock ? "clock" : "held layer"}])"
      continue
    }
    dict set found [$net getName] $reason
  }
  return $found
}

proc pin_boxes {pins margin} {
  global block
  set boxes {}
  foreach pin $pins {
    lassign [split $pin /] name pin_name
    set box [[[$block findInst $name] findITerm $pin_name] getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  return $boxes
}

proc finish_round {status {releases {}}} {
  global fix_dir round
  if {[dict size $releases] > 0} {
    set file [open $fix_dir/released_nets.txt a]
    dict for {name reason} $releases {
      puts $file "$name round $round, $reason"
    }
    close $file
  }
  set file [open $fix_dir/round.txt w]
  puts $file $status
  close $file
  exit 0
}

set_routing_layers -signal Metal2-[lindex $fix_layers end]
global_route -congestion_report_file $fix_dir/congestion.rpt
set route_messages ""
set failed [catch {tee -variable route_messages [list detailed_route -min_access_points 10 -droute_end_iter 12 \
  -output_drc $fix_dir/route_drc.rpt]} message]
if {$failed} {
  if {![regexp {No access point for (\S+)/(\S+) \(.*} $route_messages message name pin_name]} {
    error $message
  }
  # The message names one pin and counts the others by master, pin and orientation
  set shut_in [list "$name/$pin_name"]
  foreach {match kind} [regexp -all -inline {(\S+/\S+ [A-Z]+): \d+} $message] {
    lassign [split [lindex $kind 0] /] master pin_name
    set orientation [lindex $kind 1]
    foreach net_name [routed_nets] {
      foreach iterm [[$block findNet $net_name] getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq $master && [[$iterm getMTerm] getName] eq $pin_name \
          && [$inst getOrient] eq $orientation} {
          lappend shut_in "[$inst getName]/$pin_name"
        }
      }
    }
  }
  set shut_in [lsort -unique $shut_in]
  set releases [next_releases [pin_boxes $shut_in $dbu] "the pins without access [join $shut_in {, }]"]
  puts "fix: round $round, [llength $shut_in] pins without access ([join $shut_in {, }]), [dict size $releases] neighbours to release"
  if {[dict size $releases] == 0} {
    error "fix: no neighbour of [join $shut_in {, }] can be released"
  }
  finish_round again $releases
}

set report [open $fix_dir/route_drc.rpt]
set text [read $report]
close $report
set markers [regexp -all -inline {srcs: [^\n]*\n\s*bbox = \(\s*(\S+),\s*(\S+)\) - \(\s*(\S+),\s*(\S+)\)} $text]
if {[llength $markers] / 5 != [regexp -all {violation type} $text]} {
  error "fix: [regexp -all {violation type} $text] markers in $fix_dir/route_drc.rpt, [expr {[llength $markers] / 5}] read"
}
puts "fix: round $round, [expr {[llength $markers] / 5}] routing rule markers"
if {[llength $markers] > 0} {
  # A spacing marker covers the gap between two shapes or the corner beside them, so it is widened
  # by 0.1 um to reach both
  set boxes {}
  set margin [expr {round(0.1 * $dbu)}]
  foreach {match x0 y0 x1 y1} $markers {
    lappend boxes [list [expr {round($x0 * $dbu) - $margin}] [expr {round($y0 * $dbu) - $margin}] \
      [expr {round($x1 * $dbu) + $margin}] [expr {round($y1 * $dbu) + $margin}]]
  }
  set releases [next_releases $boxes "a routing rule marker"]
  puts "fix: round $round, [dict size $releases] neighbours to release"
  if {[dict size $releases] == 0} {
    error "fix: routing rule markers remain and no neighbour can be released"
  }
  finish_round again $releases
}

# Clean: the routed nets, their antennas and the scratch DEF that the splice reads
set antenna_count [check_antennas -report_file $fix_dir/antenna.rpt]
puts "fix: round $round clean, [dict size $released] neighbours released, $antenna_count antenna violations"
if {$antenna_count > 0} {
  error "fix: $antenna_count nets of the fix break an antenna rule"
}
set file [open $fix_dir/routed_nets.txt w]
puts $file "# nets that the fix routes, as the DEF names them; written by eco/count_after_clear/route.tcl"
foreach name [routed_nets] {
  puts $file $name
}
close $file
write_def $fix_dir/routed.def
finish_round clean
