# altair_cgt at the 125 MHz grade: its lanes, modes and port budgets, the same for both products

# Lane partition, four copies of one layout, judged by its own run at this grade
[[macro]]
name = "cgt_lane"
lef = "$build/cgt_lane/abstract/cgt_lane.lef"
gds = "$build/cgt_lane/final.gds"
report = "build/signoff/$lane_run/report.json"
lib = { slow = "$build/cgt_lane/abstract/cgt_lane_slow.lib", typical = "$build/cgt_lane/abstract/cgt_lane_typ.lib", fast = "$build/cgt_lane/abstract/cgt_lane_fast.lib" }

# Modes
[[mode]]
name = "func"
sdc = ["constraints/altair_cgt.func.sdc"]
vars = { GRADE = "125" }

[[mode]]
name = "shift"
sdc = ["constraints/altair_cgt.shift.sdc"]
vars = { GRADE = "125" }

# scan ports in functional mode, idle: scan_in keeps 40% of a clk_smp period outside; no chip
# register captures scan_out then, so the top gives its path all but 0.5 ns of the period
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 3.2]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.5]
