# Flat timing across the hierarchy: worst slack per clock pair, one mode and corner a session
source [file join [file dirname [file normalize [info script]]] flat_session.tcl]
set table_file [file join $checks_dir flat_timing $mode.$corner.tsv]
file mkdir [file dirname $table_file]
file delete $table_file
check_annotation "$mode $corner"

proc nanoseconds {seconds} {
  return [format %.3f [expr {$seconds * 1e9}]]
}

proc clock_name {clock} {
  if {$clock eq "NULL" || $clock eq ""} {
    return unclocked
  }
  return [get_name $clock]
}

# Kind of check of a path end
proc check_kind {path_end} {
  set role [$path_end check_role]
  if {[$path_end is_path_delay]} {
    return [expr {[$path_end min_max] eq "max" ? "max_delay" : "min_delay"}]
  }
  switch -- $role {
    setup - "latch setup" - "output setup" - "gated clock setup" {
      return setup
    }
    hold - "latch hold" - "output hold" - "gated clock hold" {
      return hold
    }
    recovery - removal {
      return $role
    }
  }
  cannot_run "flat timing" "path end of unknown kind '$role' at [get_full_name [$path_end pin]]"
}

# Time from the launching to the capturing clock edge of a setup or max_delay path end, in ns, as the
# timer reports it: the bound of a max_delay, else the two clock edges' times
sta::set_report_path_digits 3
sta::set_report_path_format full
proc setup_relation {path_end} {
  sta::redirect_string_begin
  sta::report_path_end $path_end
  set text [sta::redirect_string_end]
  set edges {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*([-0-9.]+)\s+[-0-9.]+\s+max_delay\s*$} $line match bound]} {
      return [format %.3f $bound]
    }
    if {[regexp {^\s*[-0-9.]+\s+([-0-9.]+)\s+clock \S+ \((rise|fall) edge\)\s*$} $line match time]} {
      lappend edges $time
    }
  }
  if {[llength $edges] != 2} {
    cannot_run "flat timing" "no clock edges in the report of the path to [get_full_name [$path_end pin]]"
  }
  return [format %.3f [expr {[lindex $edges 1] - [lindex $edges 0]}]]
}

# Longest relation over the setup and max_delay path ends of a pair of clocks, one report for each
# kind of launching and capturing edge and each kind of check
proc longest_relation {launch capture} {
  set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1]
  set seen {}
  set longest ""
  foreach path_end $ends {
    if {![$path_end is_check] && ![$path_end is_path_delay]} {
      continue
    }
    set launch_edge [lindex [[[$path_end path] start_path] tag] 4]
    set capture_edge [[$path_end target_clk_edge] transition]
    set key "$launch_edge $capture_edge [$path_end is_path_delay] [$path_end check_role]"
    if {[dict exists $seen $key]} {
      continue
    }
    dict set seen $key 1
    set relation [setup_relation $path_end]
    if {$longest eq "" || $relation > $longest} {
      set longest $relation
    }
  }
  return $longest
}

# Worst slack of each kind among path ends, as {kind {slack start end launch capture}}
proc worst_of {path_ends} {
  set worst {}
  foreach path_end $path_ends {
    set kind [check_kind $path_end]
    set slack [$path_end slack]
    if {![dict exists $worst $kind] || $slack < [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $slack [get_full_name [get_property $path_end startpoint]] \
        [get_full_name [get_property $path_end endpoint]] [clock_name [get_property $path_end startpoint_clock]] \
        [clock_name [get_property $path_end endpoint_clock]]]
    }
  }
  return $worst
}

set rows {}
proc add_rows {section label worst {relation ""}} {
  global rows
  dict for {kind entry} $worst {
    lassign $entry slack start end launch capture
    if {$label ne ""} {
      set launch [lindex $label 0]
      set capture [lindex $label 1]
    }
    set row_relation [expr {$kind in {setup max_delay} ? $relation : ""}]
    lappend rows [list $section $launch $capture $kind $slack $start $end $row_relation]
  }
}

# Lanes' crossing registers first: input register on clk_d4 to serializer capture on clk_smp
if {$mode eq "func"} {
  foreach instance $lane_instances {
    set from [get_cells -quiet $instance/u_input_register*]
    set to [get_pins -quiet $instance/u_serializer*/D]
    if {[llength $from] == 0 || [llength $to] == 0} {
      cannot_run "flat timing" "no input register or serializer registers in $instance"
    }
    set worst {}
    foreach side {max min} {
      set ends [find_timing_paths -from $from -to $to -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      set worst [dict merge $worst [worst_of $ends]]
    }
    foreach kind {setup hold} {
      if {![dict exists $worst $kind]} {
        cannot_run "flat timing" "no $kind path from the input register to the serializer in $instance"
      }
    }
    add_rows "crossing $instance" {clk_d4 clk_smp} $worst
  }
}

# Counter clear: the parser's clear register on clk_d4 to the status counters on clk_smp, one
# clk_smp period with no exception
set clear_register [get_cells -quiet u_config_parser.clear_counters*]
if {$mode eq "func" && [llength $clear_register] == 0} {
  cannot_run "flat timing" "no counter clear register u_config_parser.clear_counters in the top"
}
if {$mode eq "func"} {
  set worst {}
  set relation ""
  foreach side {max min} {
    set ends [find_timing_paths -from $clear_register -to [get_clocks clk_smp] -path_delay $side \
      -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      cannot_run "flat timing" "no $side path from the clear register to a clk_smp register"
    }
    if {$side eq "max"} {
      set relation [setup_relation [lindex $ends 0]]
    }
    set worst [dict merge $worst [worst_of $ends]]
  }
  add_rows clear {clk_d4 clk_smp} $worst $relation
}

# Every pair of clocks, with unclocked starts such as the asynchronous reset
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
set pairs {}
foreach launch $clocks {
  foreach capture $clocks {
    set worst {}
    foreach side {max min} {
      set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $side \
        -group_path_count 1 -endpoint_path_count 1]
      set worst [dict merge $worst [worst_of $ends]]
    }
    dict set pairs "$launch $capture" $worst
  }
}

# Whole design, so that no pair or unclocked start is missed
foreach side {max min} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1000 -endpoint_path_count 1]
  foreach path_end $ends {
    set kind [check_kind $path_end]
    set key "[clock_name [get_property $path_end startpoint_clock]] [clock_name [get_property $path_end endpoint_clock]]"
    set entry [dict get [worst_of [list $path_end]] $kind]
    if {![dict exists $pairs $key $kind] || [lindex $entry 0] < [lindex [dict get $pairs $key $kind] 0]} {
      dict set pairs $key $kind $entry
    }
  }
}

# Resets apart from data: recovery and removal, and the reset pin's bound, which starts on no clock.
# Data between two functional clocks carries the longest relation that times it.
set functional_clocks {clk_smp clk_d2 clk_d4}
dict for {key worst} $pairs {
  set data {}
  set resets {}
  dict for {kind entry} $worst {
    if {$kind in {recovery removal} || ($kind in {max_delay min_delay} && [lindex $key 0] eq "unclocked")} {
      dict set resets $kind $entry
    } else {
      dict set data $kind $entry
    }
  }
  lassign $key launch capture
  set relation ""
  if {$launch ne $capture && $launch in $functional_clocks && $capture in $functional_clocks && [dict size $data] > 0} {
    set relation [longest_relation $launch $capture]
  }
  add_rows pair $key $data $relation
  add_rows reset $key $resets
}

# Table for the crossing report, and a verdict on every slack
set table [open $table_file w]
puts $table "grade\tmode\tcorner\tstage\tsection\tlaunch\tcapture\tcheck\tslack_ns\tstartpoint\tendpoint\trelation_ns"
foreach row $rows {
  lassign $row section launch capture kind slack start end relation
  puts $table [join [list $grade $mode $corner $stage $section $launch $capture $kind [nanoseconds $slack] $start $end $relation] "\t"]
  verdict "$section $launch to $capture $kind $mode $corner" [expr {$slack >= 0}] "[nanoseconds $slack] ns, $start to $end"
}
close $table
if {[llength $rows] == 0} {
  cannot_run "flat timing" "no timed path"
}
puts "note: table $table_file"
finish_checks "flat timing $mode $corner"
