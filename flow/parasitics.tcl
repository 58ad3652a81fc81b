source [file join [file dirname [info script]] settings.tcl]

# Routed layout
set def_file $::env(PARASITICS_DEF)
set spef_prefix $::env(PARASITICS_PREFIX)
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $kit/sg13g2_sram/lef/$master.lef
}
if {$level eq "altair_cgt"} {
  read_lef $lane_lef
}
read_def $def_file

# Nominal extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
set nominal_file ${spef_prefix}_typ.spef
write_spef $nominal_file

# Corner copies, each with its factor in the capacitance unit
dict for {spef_corner factor} $spef_spread {
  if {$spef_corner eq "typ"} {
    continue
  }
  set source [open $nominal_file]
  set target [open ${spef_prefix}_$spef_corner.spef w]
  set scaled 0
  while {!$scaled && [gets $source line] >= 0} {
    if {[regexp {^\*C_UNIT ([0-9.]+) (\w+)$} $line match value unit]} {
      set line "*C_UNIT [expr {$value * $factor}] $unit"
      set scaled 1
    }
    puts $target $line
  }
  fcopy $source $target
  close $source
  close $target
  if {!$scaled} {
    error "no C_UNIT line in $nominal_file"
  }
}

# Nets in the nominal file, which an empty layout would leave without any
set file [open $nominal_file]
set net_count [regexp -all -line {^\*D_NET } [read $file]]
close $file
if {$net_count == 0} {
  error "no nets in $nominal_file"
}
puts "parasitics: $net_count nets of [file tail $def_file] in [file tail $spef_prefix]_\{[join [dict keys $spef_spread] ,]\}.spef"
puts "session finished"
