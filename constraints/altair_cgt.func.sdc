# altair_cgt, functional mode

# Speed grade
source [file join [file dirname [info script]] grades.tcl]

# Sample clock
create_clock -name clk_smp -period $smp_period [get_ports clk_smp]

# Divided clocks
# Generated on the output of the test multiplexer after each divider register, where the clock roots
# begin. The divider registers themselves sit ahead of the roots and clock nothing but them.
set mux_d2 [get_pins -of_objects [get_cells -hierarchical *u_mux_d2*] -filter "direction == output"]
set mux_d4 [get_pins -of_objects [get_cells -hierarchical *u_mux_d4*] -filter "direction == output"]
create_generated_clock -name clk_d2 -source [get_ports clk_smp] -master_clock clk_smp -divide_by 2 $mux_d2
create_generated_clock -name clk_d4 -source [get_ports clk_smp] -master_clock clk_smp -divide_by 4 $mux_d4

# Forwarded clocks
# The divided clocks leave unchanged on these ports, so that the chip times the beam ports against them.
create_generated_clock -name clk_d2_out -source $mux_d2 -master_clock clk_d2 -divide_by 1 [get_ports clk_d2_out]
create_generated_clock -name clk_d4_out -source $mux_d4 -master_clock clk_d4 -divide_by 1 [get_ports clk_d4_out]

# Divided-clock crossing
# clk_d2 and clk_d4 rise together, so by default a clk_d2 launch half a clk_d4 period in is captured
# by the next clk_d4 edge, a whole clk_d2 period later. Every crossing among the functional clocks is
# timed at one clk_smp period. The one such path is the reset release from the clk_d2 synchronizer
# into the clk_d4 one, bounded here at one clk_smp period, clock latencies included, with its hold
# check left on the common edge. The other paths from clk_d2 to clk_d4 start on scan lockup latches
# that open on the falling edge and are already timed at one clk_smp period. No path runs from clk_d4
# to clk_d2. A bound between the two clocks themselves would make the crossing check take them as
# unrelated, and the crossing report fails on any pair of functional clocks timed above one clk_smp
# period.
set reset_release [get_cells -hierarchical *u_reset_d2*second_stage*]
set reset_capture [get_cells -hierarchical *u_reset_d4*first_stage*]
set_max_delay $crossing_bound -from $reset_release -to $reset_capture

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Scan off: test_mode and scan_en are 0 in functional mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Beam inputs on clk_d4
set beams [get_ports {in0_* in1_* in2_* in3_*}]
set_input_delay {*}[at_mean_arrival clk_d4] -max 13.3 $beams
set_input_delay {*}[at_mean_arrival clk_d4] -min 1.5 $beams

# Beam outputs on clk_d2, 0.8 ns hold
set outputs [get_ports {out0_* out1_* out2_* out3_*}]
set_output_delay {*}[at_mean_arrival clk_d2] -max 7.5 $outputs
set_output_delay {*}[at_mean_arrival clk_d2] -min -0.8 $outputs

# SYNC on clk_smp
set_input_delay {*}[at_mean_arrival clk_smp] -max 3.75 [get_ports sync]
set_input_delay {*}[at_mean_arrival clk_smp] -min 0.0 [get_ports sync]

# Asynchronous reset
# rst_n has no clock. It must reach the reset synchronizers' clears within one clk_smp period, and
# the synchronizers, not a hold check, keep its release clean.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Scan ports
# They are idle in functional mode, where scan_en holds every scan multiplexer on its functional
# input, and are bounded only so that every port is constrained in every mode. Their real budget is in
# the shift constraints. scan_in keeps 40% of a clk_smp period outside. No chip register captures
# scan_out in functional mode, so its path keeps nearly the whole period, 0.5 ns short of it: the
# lanes' chains end deep in the lanes and cross the die to the north edge.
set scan_ports [get_ports scan_in*]
set_input_delay {*}[at_mean_arrival clk_smp] -max $scan_in_outside $scan_ports
set_input_delay {*}[at_mean_arrival clk_smp] -min 0.0 $scan_ports
set scan_ports [get_ports scan_out*]
set_output_delay {*}[at_mean_arrival clk_smp] -max 0.5 $scan_ports
set_output_delay {*}[at_mean_arrival clk_smp] -min 0.0 $scan_ports
