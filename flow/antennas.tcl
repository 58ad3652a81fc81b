source [file join [file dirname [info script]] settings.tcl]

# Antennas as the sign-off judges them
# The router's own antenna check passed a top whose lane input on Metal3 carried 590 times the gate
# area that the lane's abstract gives at Metal5, where OpenROAD's check, which the sign-off runs,
# failed it. The routed DEF is read here in OpenROAD with the same views, and any violation stops
# the build. DEF names another layout, for a bad-input case.
set def_file $build_dir/final.def
if {[info exists ::env(DEF)]} {
  set def_file $::env(DEF)
}
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $kit/sg13g2_sram/lef/$master.lef
}
if {$level eq "altair_cgt"} {
  read_lef $lane_lef
}
read_def $def_file

set report_dir $build_dir/reports
file mkdir $report_dir
set violations [check_antennas -report_file $report_dir/antenna_check.rpt]
puts "antennas: $violations nets break a rule in $def_file"
if {$violations > 0} {
  set report [open $report_dir/antenna_check.rpt]
  foreach net [regexp -all -inline -line {^Net: \S+} [read $report]] {
    puts "antennas: [lindex $net 1]"
  }
  close $report
  exit 1
}
