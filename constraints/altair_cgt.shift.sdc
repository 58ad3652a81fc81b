# altair_cgt, scan shift mode

# Speed grade
source [file join [file dirname [info script]] grades.tcl]

# Clock
# In test mode the multiplexers put scan_clk on all three clock roots.
create_clock -name scan_clk -period 20.0 [get_ports scan_clk]

# Forwarded clocks
# scan_clk also reaches the forwarded clock ports through the multiplexers, so they carry it as in
# functional mode they carry the divided clocks.
create_generated_clock -name clk_d2_out -source [get_ports scan_clk] -master_clock scan_clk -divide_by 1 [get_ports clk_d2_out]
create_generated_clock -name clk_d4_out -source [get_ports scan_clk] -master_clock scan_clk -divide_by 1 [get_ports clk_d4_out]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Scan shift: test_mode and scan_en are 1
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets
# 40% of the 20 ns shift period is outside the block, from the mean scan_clk arrival.
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]
set inputs [get_ports * -filter "direction == input"]
set inputs [delete_from_list $inputs [get_ports {clk_smp scan_clk rst_n}]]
set outputs [delete_from_list [all_outputs] [get_ports {clk_d2_out clk_d4_out}]]
set_input_delay {*}$scan -max 8.0 $inputs
set_input_delay {*}$scan -min 1.0 $inputs
set_output_delay {*}$scan -max 8.0 $outputs
set_output_delay {*}$scan -min -1.0 $outputs

# Asynchronous reset
# In test mode the synchronizers are bypassed and rst_n reaches the clears straight from its pin. It
# must arrive within one clk_smp period, and is held high throughout a shift, so it has no hold check.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
