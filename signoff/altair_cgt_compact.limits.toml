# Altair-CGT Compact top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# planned size of the top's own logic 11,000 cells; ceiling at twice that
cells = 22000

[limits]
# 3% static drop a rail, shared as 1.5% in the lane and 1.5% at the top
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[timing]
# the asynchronous reset and any other set_max_delay: at most one clk_smp period
max_delay_ns = 8.695

[[timing.clock]]
name = "clk_smp"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_d2"
modes = ["func"]
period_ns = 17.39
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_d4"
modes = ["func"]
period_ns = 34.78
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

# any other clock, virtual clocks included
[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.25]

# beam inputs on clk_d4
[[timing.port]]
name = ["in*"]
modes = ["func"]
input_ns = [1.5, 13.3]

# beam outputs on clk_d2, 0.8 ns hold
[[timing.port]]
name = ["out*"]
modes = ["func"]
output_ns = [-0.8, 7.5]

# SYNC on clk_smp
[[timing.port]]
name = ["sync"]
modes = ["func"]
input_ns = [0.0, 3.75]

# every port in scan shift at 50 MHz, 40% of the period outside the block
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [1.0, 8.0]
output_ns = [-1.0, 8.0]

# drivers and loads of the neighbouring blocks, every port and mode
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20.0

# least output samples per clk_smp cycle over the four ports, whole frames of the workload run
[[goal]]
figure = "bench_samples_per_cycle"
min = 1.0

# frame latency from input pins to output pins, in clk_smp cycles: two frames plus 32
[[goal]]
figure = "bench_latency_cycles"
max = 544

# largest carrier phase step at a live retune, in accumulator LSBs, from the retune run's FIGURE phase_step_lsb
[[goal]]
figure = "bench_phase_step_lsb"
max = 1

# Compact outline: 2.4:1, 50% at the top and 53% in the Compact lanes, about 4014 x 1672 um; four lanes at their goal fit
[[goal]]
figure = "die_area_um2"
max = 6755000

# power at the workload, 115 MHz, the Compact lane run of this grade counted four times: four Compact lanes at their goal plus B0's own top figure
[[goal]]
figure = "power_mw"
max = 159.6

# power judged in functional mode at the typical corner, as for B0
[power]
mode = "func"
corner = "typ_1p20V_25C"
