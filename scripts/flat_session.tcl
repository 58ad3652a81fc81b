# One flat timing session: each lane's netlist and parasitics under the top, one mode and one corner
source [file join [file dirname [file normalize [info script]]] checks_common.tcl]

set mode func
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
}
set corner slow
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
if {$corner ni {slow fast}} {
  cannot_run session "unknown corner '$corner'"
}
set sdc_file [file join $repository constraints altair_cgt.$mode.sdc]

# Speed grade
# The constraints take their periods and bounds from the grade that GRADE names. It is read here
# first, so that a session without one stops before any netlist is loaded.
if {[catch {source [file join $repository constraints grades.tcl]} message]} {
  cannot_run session $message
}
if {[info exists ::env(SDC_FILE)]} {
  set sdc_file $::env(SDC_FILE)
}

# Output of a command as text; an error in it stops the check
proc captured {name command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} result]
  set text [sta::redirect_string_end]
  if {$failed} {
    puts $text
    cannot_run $name $result
  }
  return $text
}

# Libraries of this corner alone; with a second corner loaded, generated clocks mix their latencies
read_timing_views $corner

# Netlists, the lane module first, then the top that instantiates it four times
read_verilog [require_file session [level_netlist cgt_lane]]
read_verilog [require_file session [level_netlist altair_cgt]]
link_design altair_cgt

# Parasitics, the lanes' under their instance paths; the reader's warnings are counted here, and
# what they leave out shows in the annotation check
set spef_reads [list top [level_spef altair_cgt $corner]]
foreach instance $lane_instances {
  lappend spef_reads $instance [level_spef cgt_lane $corner]
}
foreach {instance spef_file} $spef_reads {
  require_file session $spef_file
  if {$instance eq "top"} {
    set spef_messages [captured session {read_spef $spef_file}]
  } else {
    set spef_messages [captured session {read_spef -path $instance $spef_file}]
  }
  set warnings [regexp -all -line {^Warning} $spef_messages]
  if {$warnings > 0} {
    puts "note: $warnings warnings reading the parasitics of $instance from $spef_file, the first: [lindex [split [string trim $spef_messages] "\n"] 0]"
  }
}

# Constraints; clocks are propagated once the tree is built, and ideal before. The flat view must
# have every object that they name.
set ::clock_tree_built $tree_built
set sdc_messages [captured session {read_sdc [require_file session $sdc_file]}]
puts -nonewline $sdc_messages
if {[regexp -line {^(Warning|Error).*$} $sdc_messages first]} {
  cannot_run session "reading [file tail $sdc_file] in the flat view: $first"
}
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
puts "note: session $mode mode, $corner corner, $stage stage, $grade MHz grade (clk_smp [format %.3f $smp_period] ns), clocks [expr {$tree_built ? "propagated" : "ideal (no tree yet)"}]"

# Loads of a driver across the hierarchy, from the timing graph's wires
proc wire_loads {pin} {
  set count 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        incr count
      }
    }
    $edges finish
  }
  return $count
}

# Parasitics read for every driver with loads
proc check_annotation {name} {
  set text [captured $name {report_parasitic_annotation -report_unannotated}]
  set section ""
  set missing {}
  set partial {}
  set same_names 0
  set counted {}
  foreach line [split $text "\n"] {
    if {[regexp {^Found ([0-9]+) unannotated drivers} $line match count]} {
      set section missing
      dict set counted missing $count
    } elseif {[regexp {^Found ([0-9]+) partially unannotated drivers} $line match count]} {
      set section partial
      dict set counted partial $count
    } elseif {[regexp {^\s+(\S+)$} $line match pin_name] && $section eq "missing"} {
      set pin [get_pins -quiet $pin_name]
      if {$pin eq "" && [get_ports -quiet $pin_name] ne ""} {
        set pin [sta::get_port_pin [get_ports $pin_name]]
      }
      if {$pin eq ""} {
        cannot_run $name "unannotated driver $pin_name not found"
      }
      if {[wire_loads $pin] > 0} {
        lappend missing $pin_name
      }
    } elseif {[regexp {^\s+(\S+)$} $line match pin_name] && $section eq "partial"} {
      set pin [get_pins -quiet $pin_name]
      if {$pin ne "" && [get_property $pin direction] eq "output"} {
        lappend partial $pin_name
        if {[get_full_name [get_nets -of_objects $pin]] eq [get_full_name [$pin instance]]} {
          incr same_names
        }
      }
    } elseif {[string trim $line] ne ""} {
      cannot_run $name "unread line in the annotation report: $line"
    }
  }
  if {![dict exists $counted missing] || ![dict exists $counted partial]} {
    cannot_run $name "no annotation report"
  }
  if {$same_names > 0} {
    puts "note: $same_names nets have the name of the instance that drives them, so the parasitics reader takes their nodes for that instance's pins"
  }
  verdict "parasitics $name" [expr {[llength $missing] == 0 && [dict get $counted partial] == 0}] \
    "[llength $missing] drivers with loads have none [lrange $missing 0 2], [dict get $counted partial] have them only in part [lrange $partial 0 2]"
}
