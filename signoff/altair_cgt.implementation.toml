# altair_cgt: layout, memories and exceptions, the same at both speed grades and for both products

[files]
synth = "$build/altair_cgt/synth/netlist.v"
def = "$build/altair_cgt/final.def"
gds = "$build/altair_cgt/final.gds"

# Memories, the lane's too
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Asynchronous reset
# The beam output valids clear on rst_n itself, so that they are low through every reset; clk_d2 is
# stopped with the dividers until after rst_n rises, so their release meets no clock edge
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_packer*.out_valid*"]
modes = ["func"]
reason = "the output valid registers take rst_n's clear directly; their release meets no clk_d2 edge, since the divider leaves reset two clk_smp edges after rst_n rises, and their input stays low until the first valid frame"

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

# The clock gate cell runs in the bench from a model of its own, since the kit's model is a primitive table
[sim]
models = ["tb/cells/sg13g2_slgcp_1.v"]

# Power by kind at the workload, recorded beside the total that the limits bound
[[goal]]
figure = "internal_power_mw"

[[goal]]
figure = "switching_power_mw"

[[goal]]
figure = "leakage_power_mw"

[[goal]]
figure = "clock_power_mw"

[[goal]]
figure = "sequential_power_mw"

[[goal]]
figure = "combinational_power_mw"

[[goal]]
figure = "macro_power_mw"
