# SRAM read data registers
# Each register that a DOUT pin feeds alone goes to the row beside that pin before legalization.
# Timing-driven placement otherwise leaves some of them rows away from their macros: in the lane's
# first placement with the beat budgeted against clk_smp, two input buffer read registers stood 75 um
# into the channel under the slot control memory, and the box from pin to register, which holds no
# spare cell, closed the channel's east end to every spare group.
set first_row [lindex [$block getRows] 0]
set row_height [microns [[$first_row getSite] getHeight]]
set read_registers 0
foreach instance [$block getInsts] {
  if {[lsearch -exact $sram_masters [[$instance getMaster] getName]] < 0} {
    continue
  }
  set macro_box [$instance getBBox]
  set macro_middle [microns [expr {([$macro_box yMin] + [$macro_box yMax]) / 2}]]
  foreach iterm [$instance getITerms] {
    if {![string match *_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set loads {}
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend loads [$load getInst]
      }
    }
    if {[llength $loads] != 1 || ![[[lindex $loads 0] getMaster] isSequential]} {
      continue
    }
    set register [lindex $loads 0]
    set pin_box [$iterm getBBox]
    set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set pin_y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    set width [microns [[$register getMaster] getWidth]]
    if {$pin_y > $macro_middle} {
      set y [expr {[microns [$macro_box yMax]] + [lindex $macro_halo 1]}]
    } else {
      set y [expr {[microns [$macro_box yMin]] - [lindex $macro_halo 1] - $row_height}]
    }
    $register setLocation [expr {round(($pin_x - $width / 2) * 1000)}] [expr {round($y * 1000)}]
    incr read_registers
  }
}
puts "place: $read_registers SRAM read data registers moved beside their pins"
