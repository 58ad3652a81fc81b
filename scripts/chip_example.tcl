# The integration notes' chip constraints, read against the hand-off's functional model at one grade
# and corner
set handoff_dir $::env(HANDOFF_DIR)
set clock_table $::env(CLOCK_TABLE)
set corner $::env(CORNER)
set work_dir $::env(WORK_DIR)
file mkdir $work_dir
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}

proc fail {reason} {
  puts "FAIL chip example: $reason"
  exit 1
}

# The grade's clk_smp period, from the grades file that the constraints source
source $::env(GRADE_FILE)

# Forwarded clocks' early and late latency at this corner, from the grade's table in the hand-off
set latencies {}
set table [open $clock_table]
foreach line [split [read $table] "\n"] {
  if {[regexp {^func\s+(\S+)\s+\S+\s+(clk_d[24]_out)\s+([0-9.]+)\s+([0-9.]+)} $line match row_corner port early late] &&
      $row_corner eq $corner} {
    dict set latencies $port [list $early $late]
  }
}
close $table
foreach port {clk_d2_out clk_d4_out} {
  if {![dict exists $latencies $port]} {
    fail "no $corner latency of $port in $clock_table"
  }
}

# A chip register on clk_d4_out drives in0_data[0], and one on clk_d2_out takes out0_data[0]
set netlist $work_dir/chip_example.v
set file [open $netlist w]
puts $file "module chip_example (chip_clk);
  input chip_clk;
  wire cgt_d4;
  wire cgt_d2;
  wire \[95:0\] beam_in;
  wire \[47:0\] beam_out;
  wire captured;
  altair_cgt u_cgt (.clk_smp(chip_clk), .clk_d4_out(cgt_d4), .clk_d2_out(cgt_d2), .in0_data(beam_in), .out0_data(beam_out));
  sg13g2_dfrbpq_1 u_launch (.CLK(cgt_d4), .D(captured), .Q(beam_in\[0\]));
  sg13g2_dfrbpq_1 u_capture (.CLK(cgt_d2), .D(beam_out\[0\]), .Q(captured));
endmodule"
close $file

read_liberty $platform/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
read_liberty $handoff_dir/altair_cgt_$corner.lib
read_verilog $netlist
link_design chip_example

# The notes' constraints, with the chip's own arrival at u_cgt/clk_smp taken as zero
create_clock -name clk_smp -period $smp_period [get_ports chip_clk]
create_generated_clock -name cgt_d4 -source [get_ports chip_clk] -divide_by 4 [get_pins u_cgt/clk_d4_out]
create_generated_clock -name cgt_d2 -source [get_ports chip_clk] -divide_by 2 [get_pins u_cgt/clk_d2_out]
lassign [dict get $latencies clk_d4_out] early late
set_clock_latency -source -max $late [get_clocks cgt_d4]
set_clock_latency -source -min $early [get_clocks cgt_d4]
lassign [dict get $latencies clk_d2_out] early late
set_clock_latency -source -max $late [get_clocks cgt_d2]
set_clock_latency -source -min $early [get_clocks cgt_d2]

proc slack_of {side from to} {
  set paths [find_timing_paths -path_delay $side -from $from -to $to]
  if {[llength $paths] != 1} {
    fail "[llength $paths] $side paths from [get_full_name $from] to [get_full_name $to]"
  }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}

proc report_paths {label} {
  set input_setup [slack_of max [get_pins u_launch/CLK] [get_pins {u_cgt/in0_data[0]}]]
  set input_hold [slack_of min [get_pins u_launch/CLK] [get_pins {u_cgt/in0_data[0]}]]
  set output_setup [slack_of max [get_pins u_cgt/clk_smp] [get_pins u_capture/D]]
  set output_hold [slack_of min [get_pins u_cgt/clk_smp] [get_pins u_capture/D]]
  puts "chip example $label: input setup $input_setup ns, hold $input_hold ns; output setup $output_setup ns, hold $output_hold ns"
}
puts "chip example: clk_smp period $smp_period ns at the $grade MHz grade, latencies from [file tail $clock_table]"
report_paths "without multicycle paths"

set_multicycle_path -setup -end 4 -to [get_pins u_cgt/in*]
set_multicycle_path -hold -end 3 -to [get_pins u_cgt/in*]
set_multicycle_path -setup -start 2 -through [get_pins u_cgt/out*]
set_multicycle_path -hold -start 1 -through [get_pins u_cgt/out*]
report_paths "with the notes' multicycle paths"
report_checks -from [get_pins u_launch/CLK] -to [get_pins {u_cgt/in0_data[0]}] -format full_clock_expanded -digits 3
report_checks -from [get_pins u_cgt/clk_smp] -to [get_pins u_capture/D] -format full_clock_expanded -digits 3
