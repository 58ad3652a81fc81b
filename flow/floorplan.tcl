source [file join [file dirname [info script]] settings.tcl]

# Netlist and constraints
read_libraries
read_verilog $build_dir/synth/netlist.v
link_design $level
read_constraints
set_wire_values
set_dont_use $dont_use_cells

set block [ord::get_db_block]
foreach library [[ord::get_db] getLibs] {
  if {[$library findSite $site_name] ne "NULL"} {
    set site [$library findSite $site_name]
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# Ports of a bus or a single port, bit 0 first
proc ports_of {names} {
  set ports {}
  foreach name $names {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set port [$bterm getName]
      if {$port eq $name} {
        lappend bits [list -1 $port]
      } elseif {[string first "$name\[" $port] == 0 && [regexp {\[([0-9]+)\]$} $port match index]} {
        lappend bits [list $index $port]
      }
    }
    if {[llength $bits] == 0} {
      error "no port $name"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend ports [lindex $bit 1]
    }
  }
  return $ports
}

# Die, core, rows and tracks
proc make_outline {die core} {
  global site_name track_pitch_x track_pitch_y
  initialize_floorplan -site $site_name -die_area $die -core_area $core
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
  }
  make_tracks TopMetal1
  make_tracks TopMetal2
}

# Places one port on the south or north edge at x
proc place_port {port edge x} {
  global pin_layer_vertical
  set die [[ord::get_db_block] getDieArea]
  set pin_length 1.0
  if {$edge eq "south"} {
    set y [expr {[microns [$die yMin]] + $pin_length / 2}]
  } else {
    set y [expr {[microns [$die yMax]] - $pin_length / 2}]
  }
  place_pin -pin_name $port -layer $pin_layer_vertical -location [list $x $y] -pin_size [list 0.2 $pin_length]
}

# Places ports in a row along the south or north edge from x, west to east
proc place_pin_row {ports edge x pitch} {
  foreach port $ports {
    place_port $port $edge $x
    set x [expr {$x + $pitch}]
  }
  return $x
}

# Places a macro or a lane with its lower left corner at x y, x rounded down to the site grid
proc place_block {instance x y orientation} {
  global site_width
  set x [format %.3f [expr {floor($x / $site_width + 1e-6) * $site_width}]]
  place_macro -macro_name [$instance getName] -location [list $x $y] -orientation $orientation -exact
  $instance setPlacementStatus FIRM
}

proc width_of {instance} {
  return [microns [[$instance getMaster] getWidth]]
}

proc height_of {instance} {
  return [microns [[$instance getMaster] getHeight]]
}

# Instance of one of the architecture's units, found by its name and master
proc find_unit {pattern masters} {
  set found {}
  foreach instance [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$instance getName]] && [lsearch -exact $masters [[$instance getMaster] getName]] >= 0} {
      lappend found $instance
    }
  }
  if {[llength $found] != 1} {
    error "expected one instance for $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# Region that holds the cells of some units where the data flow wants them
proc make_region {name patterns boxes} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [database_units $x0] [database_units $y0] [database_units $x1] [database_units $y1]
  }
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach instance [$block getInsts] {
    if {![[$instance getMaster] isCore]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$instance getName]]} {
        $group addInst $instance
        incr members
        break
      }
    }
  }
  if {$members == 0} {
    error "region $name holds no cells"
  }
  puts "floorplan: region $name with $members cells"
}

source $flow_dir/floorplan_$level.tcl

# Rows, cut around the macros
cut_rows -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

# Macro legality: inside the die, on the manufacturing grid, no overlap
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set die [$block getDieArea]
set macros {}
foreach instance [$block getInsts] {
  if {![[$instance getMaster] isBlock]} {
    continue
  }
  set box [$instance getBBox]
  set name [$instance getName]
  if {![$instance isPlaced]} {
    error "macro $name is not placed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    error "macro $name lies outside the die"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    error "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $instance
}
puts "floorplan: [llength $macros] macros placed"

report_design_area
write_db $build_dir/1_floorplan.odb
