# Picture of a layout from its DEF; run with QT_QPA_PLATFORM=offscreen, in the viewer's GUI mode
# when HIGHLIGHT is given, since selections need it
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set def_file $build_dir/4_place.def
if {[info exists ::env(DEF_FILE)]} {
  set def_file $::env(DEF_FILE)
}
set picture [file rootname $def_file].png
if {[info exists ::env(PICTURE)]} {
  set picture $::env(PICTURE)
}
set width 1600
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}

# Views
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [glob $kit/sg13g2_sram/lef/RM_IHPSG13_2P_*.lef] {
  read_lef $lef
}
if {$level eq "altair_cgt"} {
  read_lef [file join [file dirname $build_dir] cgt_lane abstract cgt_lane.lef]
}
read_def $def_file

# Cells matching HIGHLIGHT in the first highlight colour, such as the spare cells (spare_*), with
# the signal wires left out
if {[info exists ::env(HIGHLIGHT)]} {
  set cells [select -type Inst -name $::env(HIGHLIGHT) -highlight 0]
  if {$cells == 0} {
    error "picture: no cell matches $::env(HIGHLIGHT)"
  }
  puts "picture: $cells cells highlighted"
}

# Clock gates in a colour of their own (highlight group GATE_GROUP) and every cell behind them (tree
# buffers and the gated registers) in the first highlight colour, when HIGHLIGHT_GATES is set
set gate_group 3
if {[info exists ::env(GATE_GROUP)]} {
  set gate_group $::env(GATE_GROUP)
}
if {[info exists ::env(HIGHLIGHT_GATES)]} {
  set gated {}
  set pending {}
  foreach instance [[ord::get_db_block] getInsts] {
    if {[[$instance getMaster] getName] eq "sg13g2_slgcp_1"} {
      lappend pending $instance
    }
  }
  set gates [llength $pending]
  while {[llength $pending] > 0} {
    set instance [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend gated [$instance getName]
    foreach iterm [$instance getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal] && [lsearch -exact $gated [[$load getInst] getName]] < 0} {
          set master [[$load getInst] getMaster]
          if {[string match sg13g2_buf* [$master getName]] || [string match sg13g2_inv* [$master getName]]} {
            lappend pending [$load getInst]
          } else {
            lappend gated [[$load getInst] getName]
          }
        }
      }
    }
  }
  if {$gates == 0} {
    error "picture: no clock gate found"
  }
  foreach name [lsort -unique $gated] {
    set instance [[ord::get_db_block] findInst $name]
    if {[[$instance getMaster] getName] eq "sg13g2_slgcp_1"} {
      select -type Inst -name $name -highlight $gate_group
    } else {
      select -type Inst -name $name -highlight 0
    }
  }
  puts "picture: $gates clock gates and [expr {[llength [lsort -unique $gated]] - $gates}] cells behind them highlighted"
}

# Supply wires left out, so that the cells show; in GUI mode the viewer draws only an area it is given
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
set options {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
if {[info exists ::env(HIGHLIGHT)] || [info exists ::env(HIGHLIGHT_GATES)]} {
  lappend options -display_option {Nets/Signal false} -display_option {Nets/Clock false}
}
save_image -area $area -width $width {*}$options $picture
puts "picture: $picture"
