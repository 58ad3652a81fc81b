include = "signoff/altair_cgt.limits.toml"
design = "designs/altair_cgt.json"

[files]
synth = "build/altair_cgt/synth/netlist.v"
def = "build/altair_cgt/final.def"
gds = "build/altair_cgt/final.gds"

# Memories, the lane's too
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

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

[[mode]]
name = "shift"
sdc = ["constraints/altair_cgt.shift.sdc"]

# scan ports in functional mode, idle: scan_in keeps 40% of a clk_smp period outside; no chip
# register captures scan_out then, so the top gives its path the whole period
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 3.48]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.0]

# Asynchronous reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the only reset, asynchronous at the pin, synchronized once for each clock in the clocking unit"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizers are bypassed, and rst_n is held high through a shift"

# Lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch holds the chain where it passes from one clock tree to another"

# Scan, stitched in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

[[coverage.exclude]]
module = "cgt_config_parser"
text = ["default: begin"]
reason = "the commit state is a five-state code in three bits; reset sets the idle state and every transition names a state, so no input reaches an unused code"
