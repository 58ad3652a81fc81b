include = ["signoff/altair_cgt.limits.toml", "signoff/altair_cgt.implementation.toml",
  "signoff/altair_cgt_a1.implementation.toml"]
design = "eco/count_after_clear/altair_cgt.json"

# Lane partition, four copies of one layout
[[macro]]
name = "cgt_lane"
lef = "build/cgt_lane/abstract/cgt_lane.lef"
gds = "build/cgt_lane/final.gds"
lib = { slow = "build/cgt_lane/abstract/cgt_lane_slow.lib", typical = "build/cgt_lane/abstract/cgt_lane_typ.lib", fast = "build/cgt_lane/abstract/cgt_lane_fast.lib" }

# Modes
[[mode]]
name = "func"
sdc = ["constraints/altair_cgt.func.sdc"]
vars = { GRADE = "115" }

[[mode]]
name = "shift"
sdc = ["constraints/altair_cgt.shift.sdc"]
vars = { GRADE = "115" }

# scan ports in functional mode, idle: scan_in keeps 40% of a clk_smp period outside; no chip
# register captures scan_out then, so the top gives its path all but 0.5 ns of the period
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 3.48]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.5]
