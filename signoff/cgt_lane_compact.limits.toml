# Altair-CGT Compact lane partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# planned size 15,000 cells; ceiling at twice that
cells = 30000

[limits]
# 3% static drop a rail, shared as 1.5% in the lane and 1.5% at the top
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
# any set_max_delay is at most one clk_smp period
max_delay_ns = 8.695

[[timing.clock]]
name = "clk_smp"
modes = ["func"]
period_ns = 8.695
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

# Compact lane outline: 53% utilization with the slot control memory in a 256x32 macro, about 961 x 1322 um
[[goal]]
figure = "die_area_um2"
max = 1280000

# power at the workload, 115 MHz: B0's lane less the 256x32 slot control reads
[[goal]]
figure = "power_mw"
max = 28.5

# power judged in functional mode at the typical corner, as for B0
[power]
mode = "func"
corner = "typ_1p20V_25C"
