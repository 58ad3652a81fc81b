source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow settings.tcl]

# Fix A1 on the routed base (A0): the four configuration counters load the clear edge's event in
# place of zero. Registers, clear leaves, event nets and spare gates are found by query on the
# base's final DEF; the change is made in metal alone, and only the changed nets are routed, with
# every other net held as special wiring. Writes the patched DEF (changed nets unrouted), the
# scratch DEF with their routing, the list of changed nets and the gate map.
set base_dir $::env(BASE_DIR)
set fix_dir $build_dir/fix
file mkdir $fix_dir
set fix_layers {Metal1 Metal2 Metal3 Metal4}
set tie_limit $spare_tie_fanout
set load_limit 8

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_lef $lane_lef
read_def $base_dir/final.def
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Lookups
# Instance names keep the DEF's escapes; the plain name drops them.
proc plain {name} {
  return [string map {\\ {}} $name]
}

set parser_cells {}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {[string match u_config_parser.* $name]} {
    dict set parser_cells $name $inst
  }
}

proc register {name} {
  global parser_cells
  set prefix "u_config_parser.$name\$"
  set found [dict filter $parser_cells script {key value} {string equal -length [string length $prefix] $prefix $key}]
  if {[dict size $found] != 1} {
    error "fix: [dict size $found] registers match u_config_parser.$name"
  }
  return [lindex [dict values $found] 0]
}

proc master {inst} {
  return [[$inst getMaster] getName]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "fix: [plain [$inst getName]]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "fix: net [plain [$net getName]] has no driving cell"
}

proc loads {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend result $iterm
    }
  }
  return $result
}

proc expect {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    error "fix: the base differs from the derived gate change: $message"
  }
}

proc origin {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Input pin of cell $inst that net $net reaches
proc pin_on {inst net} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq $net} {
      return [[$iterm getMTerm] getName]
    }
  }
  error "fix: [plain [$net getName]] reaches no input of [plain [$inst getName]]"
}

# Clear register and its leaves
# Every net reached from its Q through buffers and inverters carries the clear, true or inverted.
set clear_register [register clear_counters]
set clear_net [pin_net $clear_register Q]
set clear_leaves [dict create [$clear_net getName] 1]
set pending [list $clear_net 1]
while {[llength $pending] > 0} {
  set pending [lassign $pending net polarity]
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    set kind [master $inst]
    if {[string match sg13g2_buf_* $kind]} {
      set output [pin_net $inst X]
      dict set clear_leaves [$output getName] $polarity
      lappend pending $output $polarity
    } elseif {[string match sg13g2_inv_* $kind]} {
      set output [pin_net $inst Y]
      dict set clear_leaves [$output getName] [expr {1 - $polarity}]
      lappend pending $output [expr {1 - $polarity}]
    }
  }
}

proc is_clear_leaf {net {polarity 1}} {
  global clear_leaves
  return [expr {[dict exists $clear_leaves [$net getName]] && [dict get $clear_leaves [$net getName]] == $polarity}]
}

# Registers that a net reaches through logic, up to a depth
proc reached_registers {net depth} {
  set found {}
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    set kind [master $inst]
    if {[string match sg13g2_sdfrbpq* $kind] || [string match sg13g2_dllrq* $kind] || $depth == 0} {
      lappend found [plain [$inst getName]]
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[reached_registers [$output getNet] [expr {$depth - 1}]]
      }
    }
  }
  return [lsort -unique $found]
}

set counter_patterns {u_config_parser.bad_beats* u_config_parser.dropped_beats* u_config_parser.rejected_commits*
  u_config_parser.dropped_writes*}
proc parser_counters_only {net} {
  global counter_patterns
  foreach name [reached_registers $net 6] {
    set matched 0
    foreach pattern $counter_patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} {
      return 0
    }
  }
  return 1
}

# Inverted clear tap
# The fix takes the inverted clear from a leaf whose loads are all the parser's counters, since
# the trunk also carries the clear to the clk_smp counters over paths of one clk_smp period. The
# leaf with the most room is taken.
set new_clear_loads 5
set clear_tap {}
foreach name [dict keys $clear_leaves] {
  set net [$block findNet $name]
  if {[dict get $clear_leaves $name] != 0} {
    continue
  }
  set room [expr {$load_limit - [llength [loads $net]]}]
  if {$room >= $new_clear_loads && [parser_counters_only $net]} {
    if {$clear_tap eq "" || $room > $clear_tap_room} {
      set clear_tap $net
      set clear_tap_room $room
    }
  }
}
expect {$clear_tap ne ""} "no inverted clear leaf with room for $new_clear_loads loads feeds only the counters"
puts "fix: inverted clear taken from [plain [$clear_tap getName]], [llength [loads $clear_tap]] loads"

# Counter bits
# Derived from the synthesized patched netlist and the routed base: each changed bit's cells and
# pins are checked here against that derivation, and the fix stops on any difference.
set changes {}

# No net of the change may have wiring on a held layer, since only Metal1 to Metal4 and their vias
# may change. The Q nets of these registers run on Metal5 to the status block, so every form below
# leaves them alone.

# bad_beats[0]: D = a221oi(A1 bad, A2 nor2(Q_n, saturated), B1 bad_n, B2 Q_n, C1 clear). During a
# clear, Q_n is forced high and C1 is tied low, so D takes bad_beat through the base's gates.
set bit [register {bad_beats[0]}]
set q_net [pin_net $bit Q]
set gate [driver [pin_net $bit D]]
expect {[master $gate] eq "sg13g2_a221oi_1"} "bad_beats\[0\] D is driven by [master $gate]"
expect {[is_clear_leaf [pin_net $gate C1]]} "bad_beats\[0\] C1 is not on the clear"
set q_n_net [pin_net $gate B2]
set q_inverter [driver $q_n_net]
expect {[string match sg13g2_inv_* [master $q_inverter]] && [pin_net $q_inverter A] eq $q_net} "bad_beats\[0\] B2 is not its own Q inverted"
set saturation_gate [driver [pin_net $gate A2]]
expect {[master $saturation_gate] eq "sg13g2_nor2_1"} "bad_beats\[0\] A2 is driven by [master $saturation_gate]"
dict set changes bad_beats_0 [dict create \
  gates {masked nor2 masked_n inv} \
  inputs [list masked.A $q_n_net masked.B a1_clear_counters masked_n.A a1_bad_beats_0_q_masked] \
  outputs [list masked a1_bad_beats_0_q_masked masked_n a1_bad_beats_0_q_masked_n] \
  moves [list $gate B2 a1_bad_beats_0_q_masked_n $saturation_gate [pin_on $saturation_gate $q_n_net] a1_bad_beats_0_q_masked_n] \
  ties [list $gate C1] \
  anchor [origin $gate]]

# rejected_commits[0] and dropped_writes[0]: D = nor2(o21ai(Q, event, nand3(event, not_full, Q)),
# clear). During a clear the nand3's not_full pin is forced low and the clear pin takes clear and
# no event, so D takes the event. The event keeps its path through the base's gates to D and gains
# one pin, which matters for the commit rejection term, on the top's first path.
foreach {counter change_name} {rejected_commits rejected_commits_0 dropped_writes dropped_writes_0} {
  set bit [register "$counter\[0\]"]
  set q_net [pin_net $bit Q]
  set gate [driver [pin_net $bit D]]
  expect {[master $gate] eq "sg13g2_nor2_1"} "$counter\[0\] D is driven by [master $gate]"
  expect {[is_clear_leaf [pin_net $gate B]]} "$counter\[0\] B is not on the clear"
  set sum_gate [driver [pin_net $gate A]]
  expect {[master $sum_gate] eq "sg13g2_o21ai_1"} "$counter\[0\] sum gate is [master $sum_gate]"
  set sum_inputs [list [pin_net $sum_gate A1] [pin_net $sum_gate A2]]
  expect {$q_net in $sum_inputs} "$counter\[0\] sum gate does not take its own Q"
  set event_net [lindex [lsearch -all -inline -not -exact $sum_inputs $q_net] 0]
  set carry_gate [driver [pin_net $sum_gate B1]]
  expect {[master $carry_gate] eq "sg13g2_nand3_1"} "$counter\[0\] carry gate is [master $carry_gate]"
  set not_full_pin ""
  foreach pin {A B C} {
    set net [pin_net $carry_gate $pin]
    if {$net ne $q_net && $net ne $event_net} {
      set not_full_pin $pin
    }
  }
  expect {$not_full_pin ne "" && $event_net in [list [pin_net $carry_gate A] [pin_net $carry_gate B] [pin_net $carry_gate C]]} \
    "$counter\[0\] carry gate does not take Q, the event and one more term"
  set not_full_net [pin_net $carry_gate $not_full_pin]
  dict set changes $change_name [dict create \
    gates {open_n nand2 open inv kept nor2} \
    inputs [list open_n.A $not_full_net open_n.B $clear_tap open.A a1_${change_name}_not_full_n \
      kept.A $clear_tap kept.B $event_net] \
    outputs [list open_n a1_${change_name}_not_full_n open a1_${change_name}_not_full kept a1_${change_name}_clear_without_event] \
    moves [list $carry_gate $not_full_pin a1_${change_name}_not_full $gate B a1_${change_name}_clear_without_event] \
    ties {} \
    anchor [origin $sum_gate]]
}

# dropped_beats[1:0]: the count of ports 1 to 3 sits in the saturating adder, and its two bits
# exist as nets, which are found by their function of the three foreign_config registers. Each bit
# takes D | (clear & count) after its base gate, an A21OI and an inverter, on a clk_d4 path.
set foreign {}
foreach index {0 1 2} {
  lappend foreign [pin_net [register "foreign_config\[$index\]"] Q]
}

# Value of net $net for the foreign_config values $values, through the few gates of the adder
proc net_value {net values depth} {
  global foreign
  set index [lsearch -exact $foreign $net]
  if {$index >= 0} {
    return [lindex $values $index]
  }
  if {$depth == 0} {
    error unknown
  }
  set inst [driver $net]
  set in {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      dict set in [[$iterm getMTerm] getName] [net_value [$iterm getNet] $values [expr {$depth - 1}]]
    }
  }
  switch -glob [master $inst] {
    sg13g2_inv_* { return [expr {![dict get $in A]}] }
    sg13g2_buf_* { return [dict get $in A] }
    sg13g2_nand2_* { return [expr {!([dict get $in A] && [dict get $in B])}] }
    sg13g2_nor2_* { return [expr {!([dict get $in A] || [dict get $in B])}] }
    sg13g2_xor2_* { return [expr {[dict get $in A] ^ [dict get $in B]}] }
    sg13g2_xnor2_* { return [expr {!([dict get $in A] ^ [dict get $in B])}] }
    sg13g2_o21ai_* { return [expr {!(([dict get $in A1] || [dict get $in A2]) && [dict get $in B1])}] }
    sg13g2_a21oi_* { return [expr {!(([dict get $in A1] && [dict get $in A2]) || [dict get $in B1])}] }
    default { error unknown }
  }
}

proc count_bit_net {bit} {
  global foreign
  set candidates {}
  set pending $foreign
  set seen {}
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach net $pending {
      foreach iterm [loads $net] {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL" && ![dict exists $seen [[$output getNet] getName]]} {
            dict set seen [[$output getNet] getName] 1
            lappend next [$output getNet]
          }
        }
      }
    }
    foreach net $next {
      set matches 1
      for {set value 0} {$value < 8} {incr value} {
        set values [list [expr {$value & 1}] [expr {($value >> 1) & 1}] [expr {($value >> 2) & 1}]]
        set count [expr {[lindex $values 0] + [lindex $values 1] + [lindex $values 2]}]
        if {[catch {net_value $net $values 4} result] || $result != (($count >> $bit) & 1)} {
          set matches 0
          break
        }
      }
      if {$matches} {
        lappend candidates $net
      }
    }
    set pending $next
  }
  expect {[llength $candidates] > 0} "no net carries bit $bit of the count of ports 1 to 3"
  return [lindex $candidates 0]
}

foreach index {0 1} {
  set bit [register "dropped_beats\[$index\]"]
  set d_net [pin_net $bit D]
  set gate [driver $d_net]
  expect {[master $gate] eq "sg13g2_a21oi_1"} "dropped_beats\[$index\] D is driven by [master $gate]"
  expect {[is_clear_leaf [pin_net $gate B1]]} "dropped_beats\[$index\] B1 is not on the clear"
  set count_net [count_bit_net $index]
  puts "fix: bit $index of the count of ports 1 to 3 is net [plain [$count_net getName]]"
  dict set changes dropped_beats_$index [dict create \
    gates {next_n a21oi next inv} \
    inputs [list next_n.A1 a1_clear_counters next_n.A2 $count_net next_n.B1 $d_net next.A a1_dropped_beats_${index}_next_n] \
    outputs [list next_n a1_dropped_beats_${index}_next_n next a1_dropped_beats_${index}_next] \
    moves [list $bit D a1_dropped_beats_${index}_next] \
    ties {} \
    anchor [origin $bit]]
}

# Clear, true, for the dropped_beats and dropped_writes gates
dict set changes clear [dict create \
  gates {clear inv} \
  inputs [list clear.A $clear_tap] \
  outputs [list clear a1_clear_counters] \
  moves {} \
  ties {} \
  anchor {}]

# Spare inventory
# Read from the base: a spare gate is free while every input sits on a tie of its group and its
# output is open. An inverter can also be a NAND2 with B left on its tie-high, or a NOR2 or XNOR2
# with B left on its tie-low, and an A21OI an A22OI with B1 left on its tie-high (B2 then takes
# B1's signal).
set substitutes {
  inv {sg13g2_inv_1 {} sg13g2_nand2_1 {B sg13g2_tiehi} sg13g2_nor2_1 {B sg13g2_tielo} sg13g2_xnor2_1 {B sg13g2_tielo}}
  nand2 {sg13g2_nand2_1 {}}
  nor2 {sg13g2_nor2_1 {}}
  a21oi {sg13g2_a21oi_1 {} sg13g2_a22oi_1 {B1 sg13g2_tiehi}}
}
set pin_maps {sg13g2_a22oi_1 {B1 B2}}
set free {}
set group_origin {}
set tie_nets {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_[a-z]+_[0-9]+)_} [$inst getName] match group]} {
    continue
  }
  dict set group_origin $group [origin $inst]
  if {[master $inst] in {sg13g2_tielo sg13g2_tiehi}} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set tie_nets [[$iterm getNet] getName] [list $group [master $inst]]
      }
    }
  }
}
set gate_masters {}
foreach {kind candidates} $substitutes {
  foreach {candidate kept} $candidates {
    dict set gate_masters $candidate 1
  }
}
foreach inst [$block getInsts] {
  if {![regexp {^spare_[a-z]+_[0-9]+_} [$inst getName]] || ![dict exists $gate_masters [master $inst]]} {
    continue
  }
  set open 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set open 0
    }
    if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || ![dict exists $tie_nets [[$iterm getNet] getName]])} {
      set open 0
    }
  }
  if {$open} {
    dict lappend free [master $inst] $inst
  }
}
foreach candidate [dict keys $gate_masters] {
  puts "fix: [llength [expr {[dict exists $free $candidate] ? [dict get $free $candidate] : {}}]] free $candidate spares"
}

# Spare of kind $kind in group $group among $left, or nothing
proc spare_in_group {kind group left} {
  global substitutes tie_nets
  foreach {candidate kept} [dict get $substitutes $kind] {
    if {![dict exists $left $candidate]} {
      continue
    }
    foreach inst [dict get $left $candidate] {
      if {![string match ${group}_* [$inst getName]]} {
        continue
      }
      if {[llength $kept] > 0} {
        lassign $kept pin tie_master
        set net [[$inst findITerm $pin] getNet]
        if {[lindex [dict get $tie_nets [$net getName]] 1] ne $tie_master} {
          continue
        }
      }
      return $inst
    }
  }
  return ""
}

# Assignment
# Each change takes its gates from one group, the nearest to its anchor that has them all free and
# lies within the spare reach, exact kinds before substitutes. The clear inverter goes last, near
# the gates that it drives.
set used {}
proc take_group {change_name gates anchor} {
  global free spare_reach used group_origin
  set best ""
  foreach group [dict keys $group_origin] {
    set picked {}
    set left $free
    set complete 1
    foreach {role kind} $gates {
      set found [spare_in_group $kind $group $left]
      if {$found eq ""} {
        set complete 0
        break
      }
      set found_master [master $found]
      dict set left $found_master [lsearch -all -inline -not -exact [dict get $left $found_master] $found]
      dict set picked $role $found
    }
    if {!$complete} {
      continue
    }
    set reach 0
    foreach inst [dict values $picked] {
      set reach [expr {max($reach, [distance $anchor [origin $inst]])}]
    }
    if {$reach <= $spare_reach && ($best eq "" || $reach < $best_reach)} {
      set best $picked
      set best_reach $reach
      set best_left $left
    }
  }
  if {$best eq ""} {
    error "fix: no group within $spare_reach um of $anchor has the gates of $change_name free ($gates)"
  }
  set free $best_left
  dict set used $change_name $best
  return $best
}

foreach change_name [dict keys $changes] {
  if {$change_name eq "clear"} {
    continue
  }
  take_group $change_name [dict get $changes $change_name gates] [dict get $changes $change_name anchor]
}
set clear_users {}
foreach change_name {bad_beats_0 dropped_beats_0 dropped_beats_1} {
  lappend clear_users [origin [lindex [dict values [dict get $used $change_name]] 0]]
}
set x 0
set y 0
foreach point $clear_users {
  set x [expr {$x + [lindex $point 0] / [llength $clear_users]}]
  set y [expr {$y + [lindex $point 1] / [llength $clear_users]}]
}
take_group clear [dict get $changes clear gates] [list $x $y]

# Edits
set changed {}
set new_nets {}
proc fix_net {target} {
  global block new_nets
  if {[string match a1_* $target]} {
    set net [$block findNet $target]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $target]
      dict set new_nets $target 1
    }
    return $net
  }
  return $target
}

proc reconnect {inst pin target} {
  global changed
  set iterm [$inst findITerm $pin]
  set net [fix_net $target]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set changed [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set changed [$net getName] 1
}

set map_lines {}
set tie_pins {}
foreach change_name [dict keys $changes] {
  set change [dict get $changes $change_name]
  set spares [dict get $used $change_name]
  foreach {role net_name} [dict get $change outputs] {
    set inst [dict get $spares $role]
    reconnect $inst Y $net_name
  }
  foreach {role_pin target} [dict get $change inputs] {
    lassign [split $role_pin .] role pin
    set inst [dict get $spares $role]
    if {[dict exists $pin_maps [master $inst]]} {
      set pin [string map [dict get $pin_maps [master $inst]] $pin]
    }
    reconnect $inst $pin $target
  }
  foreach {inst pin target} [dict get $change moves] {
    reconnect $inst $pin $target
  }
  foreach {inst pin} [dict get $change ties] {
    lappend tie_pins $inst $pin
  }
  foreach {role inst} $spares {
    lappend map_lines [list $change_name $role [$inst getName] [master $inst] [origin $inst]]
  }
}

# Clear pins of the early-input bits onto the nearest tie-low with room; a tie keeps eight loads
foreach {inst pin} $tie_pins {
  set best ""
  foreach {name info} $tie_nets {
    lassign $info group kind
    if {$kind ne "sg13g2_tielo"} {
      continue
    }
    set net [$block findNet $name]
    if {[llength [loads $net]] >= $tie_limit} {
      continue
    }
    set reach [distance [origin $inst] [dict get $group_origin $group]]
    if {$best eq "" || $reach < $best_reach} {
      set best $net
      set best_reach $reach
    }
  }
  expect {$best ne ""} "no tie-low with room for [plain [$inst getName]]/$pin"
  reconnect $inst $pin $best
  lappend map_lines [list tie [plain [$inst getName]]/$pin [$best getName] {} {}]
}

# Every changed net: one driver, eight loads at most, ties within their limit
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  expect {$drivers == 1} "net [plain $name] has $drivers drivers after the change"
  expect {[llength [loads $net]] <= $load_limit} "net [plain $name] has [llength [loads $net]] loads after the change"
}

# Held layers: a changed net must not have wiring above Metal4, which would be lost on rerouting
set path_iterator [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
foreach name [dict keys $changed] {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set layer [expr {$via ne "NULL" ? [[$via getTopLayer] getName] : [[[$shape getVia] getTopLayer] getName]}]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      expect {$layer in $fix_layers} "net [plain $name] has wiring on $layer"
    }
  }
}

# Changed nets lose their wiring and are routed again below; a net that only lost a load would
# otherwise keep a wire onto a pin that is no longer its own
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set file [open $fix_dir/changed_nets.txt w]
puts $file "# nets whose pins the fix changes, [dict size $new_nets] of them new, as the DEF names them; written by eco/count_after_clear/fix.tcl"
foreach name [lsort [dict keys $changed]] {
  puts $file $name
}
close $file
set file [open $fix_dir/gate_map.txt w]
puts $file "# change role instance master x_um y_um; written by eco/count_after_clear/fix.tcl"
foreach line $map_lines {
  puts $file [join [concat [lrange $line 0 3] [lindex $line 4]] " "]
}
close $file
puts "fix: [dict size $changed] nets changed, [dict size $new_nets] of them new"
write_def $fix_dir/patched.def


# Routing rounds
# Each round is a session of its own on the patched DEF (eco/count_after_clear/route.tcl). A round
# that leaves a changed pin without access or a routing rule marker names the held neighbours to
# release, and the next round starts again with them routed too.
set route_script [file join [file dirname [file normalize [info script]]] route.tcl]
file delete -force $fix_dir/released_nets.txt $fix_dir/routed.def $fix_dir/round.txt
set clean 0
for {set round 1} {$round <= 5 && !$clean} {incr round} {
  set ::env(FIX_ROUND) $round
  exec [info nameofexecutable] -exit -no_splash -threads $::env(FIX_THREADS) $route_script >@ stdout 2>@ stderr
  set file [open $fix_dir/round.txt]
  set status [string trim [read $file]]
  close $file
  set clean [expr {$status eq "clean"}]
}
if {!$clean} {
  error "fix: the changed nets are not routed clean after [expr {$round - 1}] rounds"
}
