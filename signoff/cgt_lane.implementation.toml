# cgt_lane: layout, memories and exceptions, the same at both speed grades and for both products

# clk_d4 is clk_smp divided by four at the top, and enters the lane on its own port in fixed phase
related_clocks = [["clk_smp", "clk_d4"]]

[files]
synth = "$build/cgt_lane/synth/netlist.v"
def = "$build/cgt_lane/final.def"
gds = "$build/cgt_lane/final.gds"

# Memories
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Reset ports in shift
# In test mode the top bypasses its synchronizers, so rst_smp_n and rst_d4_n carry rst_n from its pin.
[[crossing]]
scheme = "other"
from = ["rst_smp_n", "rst_d4_n"]
modes = ["shift"]
reason = "in test mode the top's reset synchronizers are bypassed, and rst_n is held high through a shift"

# Lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch holds the chain where it passes from one clock tree to another"

# The lane reads only the low byte of the frame number
[[allow]]
what = "unread_input"
names = ["frame_number[8]", "frame_number[9]", "frame_number[10]", "frame_number[11]", "frame_number[12]",
         "frame_number[13]", "frame_number[14]", "frame_number[15]"]
reason = "the lane tags slots with the low byte of the frame number, and the port keeps the full width that the interface gives"

# Scan, stitched in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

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
