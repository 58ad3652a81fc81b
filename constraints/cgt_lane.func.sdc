# cgt_lane, functional mode

# Speed grade
source [file join [file dirname [info script]] grades.tcl]

# Clocks
# Both roots come from the top's clocking unit, where clk_d4 is clk_smp divided by four. Every clk_d4
# edge is also a clk_smp edge, so the two are timed together as synchronous clocks.
create_clock -name clk_smp -period $smp_period [get_ports clk_smp]
create_clock -name clk_d4 -period $d4_period [get_ports clk_d4]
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

# Port budgets
# Delays count from the mean clock arrival at the lane's registers. A lane port that faces the top's
# logic is registered at both ends, and the path gets one clk_smp period in all, also where it starts
# or ends on clk_d4, because a clk_d4 edge can meet a clk_smp register one clk_smp period later. The
# top takes 60% for its wiring across the switch (5.22 ns at 115 MHz, 4.80 ns at 125 MHz), and the
# lane 40% for a register beside its pin. No credit is taken for the top's clock-to-output, so the
# minimum is 0.
source /opt/signoff/sdc.tcl
set smp [at_mean_arrival clk_smp]
set d4 [at_mean_arrival clk_d4]

# Beam input from the pins
# The top's budget at its pins (1.5 to 13.3 ns) plus 0.5 ns of top wiring from the pins to the lane.
set beam [get_ports {in_data* in_sof in_valid in_type}]
set_input_delay {*}$d4 -max 13.8 $beam
set_input_delay {*}$d4 -min 1.5 $beam

# Forwarded beat to the parser and frame timer
# The beat leaves a clk_d4 register, and the top captures it on clk_smp one clk_smp period later (the
# parser's beat register and the timer's sof capture), so its budget counts against clk_smp.
set beat [get_ports {beat_data* beat_sof beat_config beat_valid}]
set_output_delay {*}$smp -max $lane_port_outside $beat
set_output_delay {*}$smp -min 0.0 $beat

# Frame timer and page selects
set timer [get_ports {frame_bin* frame_number* frame_run page_frequency page_slot}]
set_input_delay {*}$smp -max $lane_port_outside $timer
set_input_delay {*}$smp -min 0.0 $timer
set_output_delay {*}$smp -max $lane_port_outside [get_ports frame_mismatch]
set_output_delay {*}$smp -min 0.0 [get_ports frame_mismatch]

# Slots to the space stage, probe phase to the status word
set slots [get_ports {slot_data* slot_bin* slot_port* slot_mute slot_tag* slot_valid probe_phase*}]
set_output_delay {*}$smp -max $lane_port_outside $slots
set_output_delay {*}$smp -min 0.0 $slots

# Table port and probe select from the parser
# lane_index is tied at the top, and is timed with the table port that reads it.
set table [get_ports {table_write table_select table_page table_address* table_data* table_copy probe_subchannel* lane_index*}]
set_input_delay {*}$d4 -max $lane_port_outside $table
set_input_delay {*}$d4 -min 0.0 $table
set_output_delay {*}$d4 -max $lane_port_outside [get_ports table_busy]
set_output_delay {*}$d4 -min 0.0 [get_ports table_busy]

# Resets from the top's synchronizers, timed synchronous inputs
set_input_delay {*}$smp -max $lane_port_outside [get_ports rst_smp_n]
set_input_delay {*}$smp -min 0.0 [get_ports rst_smp_n]
set_input_delay {*}$d4 -max $lane_port_outside [get_ports rst_d4_n]
set_input_delay {*}$d4 -min 0.0 [get_ports rst_d4_n]

# Scan ports
# They are idle in functional mode, where scan_en holds every scan multiplexer on its functional
# input, and are bounded only so that every port is constrained in every mode. Their real budget is in
# the shift constraints. scan_in keeps 40% of a clk_smp period outside. The top gives scan_out all but
# 0.5 ns of the period in functional mode, and 2.0 ns of that go to the top's wire from the lane's
# north edge to the scan pins on the die's north edge.
set scan_ports [get_ports scan_in*]
set_input_delay {*}[at_mean_arrival clk_smp] -max $scan_in_outside $scan_ports
set_input_delay {*}[at_mean_arrival clk_smp] -min 0.0 $scan_ports
set scan_ports [get_ports scan_out*]
set_output_delay {*}[at_mean_arrival clk_smp] -max 2.0 $scan_ports
set_output_delay {*}[at_mean_arrival clk_smp] -min 0.0 $scan_ports
