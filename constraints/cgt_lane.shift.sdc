# cgt_lane, scan shift mode

# Clock
# In shift the top's test multiplexers put scan_clk on both clock roots of the lane.
create_clock -name scan_clk -period 20.0 [get_ports {clk_smp clk_d4}]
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
# The top gives 40% of the 20 ns shift period to the outside of its pins (1.0 to 8.0 ns in, -1.0 to
# 8.0 ns out). A lane port adds at most 0.5 ns of top wiring to that.
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]
set resets [get_ports {rst_smp_n rst_d4_n}]
set inputs [get_ports * -filter "direction == input"]
set inputs [delete_from_list $inputs [get_ports {clk_smp clk_d4 rst_smp_n rst_d4_n}]]
set_input_delay {*}$scan -max 8.5 $inputs
set_input_delay {*}$scan -min 1.0 $inputs
set_output_delay {*}$scan -max 8.5 [all_outputs]
set_output_delay {*}$scan -min -1.0 [get_ports scan_out*]

# The other outputs reach only the D side of the top's scan flops, which select their scan input in
# shift, so none of them is captured there. They keep a hold check against the capturing edge itself
# (0 ns) instead of the pins' 1 ns, which the functional budget of 3.2 ns at slow leaves no room for.
set functional_outputs [delete_from_list [all_outputs] [get_ports scan_out*]]
set_output_delay {*}$scan -min 0.0 $functional_outputs

# Resets in shift
# In test mode the top bypasses its reset synchronizers, so rst_n reaches the lane's reset ports
# straight from its pin, asynchronously. It must reach every clear within one clk_smp period, and has
# no hold check because it is held high throughout a shift. Of that period the lane takes 4.0 ns from
# its reset ports at both grades, and the top keeps the rest from rst_n to them (4.695 ns at 115 MHz,
# 4.0 ns at 125 MHz).
set_max_delay 4.0 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
