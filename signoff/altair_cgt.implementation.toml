# altair_cgt: memories, feed points and exceptions, the same at both speed grades and on both steppings

# Memories, the lane's too
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Feed points, where the chip's grid joins the TopMetal2 straps (integration notes, Power): a
# staggered array on every other strap of each net, VDD at ten points 410.304 um apart from half a
# pitch inside the west edge and VSS at the nine points between them, on the frozen outline's
# straps (VDD at 68.78 um and VSS at 23.78 um, each net every 90 um). Feeding every strap along its
# whole length would hide the drop along the straps.
[power]
sources.VDD = [
  ["TopMetal2", 205.152, 68.78], ["TopMetal2", 615.456, 68.78], ["TopMetal2", 1025.760, 68.78], ["TopMetal2", 1436.064, 68.78], ["TopMetal2", 1846.368, 68.78], ["TopMetal2", 2256.672, 68.78], ["TopMetal2", 2666.976, 68.78], ["TopMetal2", 3077.280, 68.78], ["TopMetal2", 3487.584, 68.78], ["TopMetal2", 3897.888, 68.78],
  ["TopMetal2", 205.152, 248.78], ["TopMetal2", 615.456, 248.78], ["TopMetal2", 1025.760, 248.78], ["TopMetal2", 1436.064, 248.78], ["TopMetal2", 1846.368, 248.78], ["TopMetal2", 2256.672, 248.78], ["TopMetal2", 2666.976, 248.78], ["TopMetal2", 3077.280, 248.78], ["TopMetal2", 3487.584, 248.78], ["TopMetal2", 3897.888, 248.78],
  ["TopMetal2", 205.152, 428.78], ["TopMetal2", 615.456, 428.78], ["TopMetal2", 1025.760, 428.78], ["TopMetal2", 1436.064, 428.78], ["TopMetal2", 1846.368, 428.78], ["TopMetal2", 2256.672, 428.78], ["TopMetal2", 2666.976, 428.78], ["TopMetal2", 3077.280, 428.78], ["TopMetal2", 3487.584, 428.78], ["TopMetal2", 3897.888, 428.78],
  ["TopMetal2", 205.152, 608.78], ["TopMetal2", 615.456, 608.78], ["TopMetal2", 1025.760, 608.78], ["TopMetal2", 1436.064, 608.78], ["TopMetal2", 1846.368, 608.78], ["TopMetal2", 2256.672, 608.78], ["TopMetal2", 2666.976, 608.78], ["TopMetal2", 3077.280, 608.78], ["TopMetal2", 3487.584, 608.78], ["TopMetal2", 3897.888, 608.78],
  ["TopMetal2", 205.152, 788.78], ["TopMetal2", 615.456, 788.78], ["TopMetal2", 1025.760, 788.78], ["TopMetal2", 1436.064, 788.78], ["TopMetal2", 1846.368, 788.78], ["TopMetal2", 2256.672, 788.78], ["TopMetal2", 2666.976, 788.78], ["TopMetal2", 3077.280, 788.78], ["TopMetal2", 3487.584, 788.78], ["TopMetal2", 3897.888, 788.78],
  ["TopMetal2", 205.152, 968.78], ["TopMetal2", 615.456, 968.78], ["TopMetal2", 1025.760, 968.78], ["TopMetal2", 1436.064, 968.78], ["TopMetal2", 1846.368, 968.78], ["TopMetal2", 2256.672, 968.78], ["TopMetal2", 2666.976, 968.78], ["TopMetal2", 3077.280, 968.78], ["TopMetal2", 3487.584, 968.78], ["TopMetal2", 3897.888, 968.78],
  ["TopMetal2", 205.152, 1148.78], ["TopMetal2", 615.456, 1148.78], ["TopMetal2", 1025.760, 1148.78], ["TopMetal2", 1436.064, 1148.78], ["TopMetal2", 1846.368, 1148.78], ["TopMetal2", 2256.672, 1148.78], ["TopMetal2", 2666.976, 1148.78], ["TopMetal2", 3077.280, 1148.78], ["TopMetal2", 3487.584, 1148.78], ["TopMetal2", 3897.888, 1148.78],
  ["TopMetal2", 205.152, 1328.78], ["TopMetal2", 615.456, 1328.78], ["TopMetal2", 1025.760, 1328.78], ["TopMetal2", 1436.064, 1328.78], ["TopMetal2", 1846.368, 1328.78], ["TopMetal2", 2256.672, 1328.78], ["TopMetal2", 2666.976, 1328.78], ["TopMetal2", 3077.280, 1328.78], ["TopMetal2", 3487.584, 1328.78], ["TopMetal2", 3897.888, 1328.78],
  ["TopMetal2", 205.152, 1508.78], ["TopMetal2", 615.456, 1508.78], ["TopMetal2", 1025.760, 1508.78], ["TopMetal2", 1436.064, 1508.78], ["TopMetal2", 1846.368, 1508.78], ["TopMetal2", 2256.672, 1508.78], ["TopMetal2", 2666.976, 1508.78], ["TopMetal2", 3077.280, 1508.78], ["TopMetal2", 3487.584, 1508.78], ["TopMetal2", 3897.888, 1508.78],
  ["TopMetal2", 205.152, 1688.78], ["TopMetal2", 615.456, 1688.78], ["TopMetal2", 1025.760, 1688.78], ["TopMetal2", 1436.064, 1688.78], ["TopMetal2", 1846.368, 1688.78], ["TopMetal2", 2256.672, 1688.78], ["TopMetal2", 2666.976, 1688.78], ["TopMetal2", 3077.280, 1688.78], ["TopMetal2", 3487.584, 1688.78], ["TopMetal2", 3897.888, 1688.78],
]
sources.VSS = [
  ["TopMetal2", 410.304, 23.78], ["TopMetal2", 820.608, 23.78], ["TopMetal2", 1230.912, 23.78], ["TopMetal2", 1641.216, 23.78], ["TopMetal2", 2051.520, 23.78], ["TopMetal2", 2461.824, 23.78], ["TopMetal2", 2872.128, 23.78], ["TopMetal2", 3282.432, 23.78], ["TopMetal2", 3692.736, 23.78],
  ["TopMetal2", 410.304, 203.78], ["TopMetal2", 820.608, 203.78], ["TopMetal2", 1230.912, 203.78], ["TopMetal2", 1641.216, 203.78], ["TopMetal2", 2051.520, 203.78], ["TopMetal2", 2461.824, 203.78], ["TopMetal2", 2872.128, 203.78], ["TopMetal2", 3282.432, 203.78], ["TopMetal2", 3692.736, 203.78],
  ["TopMetal2", 410.304, 383.78], ["TopMetal2", 820.608, 383.78], ["TopMetal2", 1230.912, 383.78], ["TopMetal2", 1641.216, 383.78], ["TopMetal2", 2051.520, 383.78], ["TopMetal2", 2461.824, 383.78], ["TopMetal2", 2872.128, 383.78], ["TopMetal2", 3282.432, 383.78], ["TopMetal2", 3692.736, 383.78],
  ["TopMetal2", 410.304, 563.78], ["TopMetal2", 820.608, 563.78], ["TopMetal2", 1230.912, 563.78], ["TopMetal2", 1641.216, 563.78], ["TopMetal2", 2051.520, 563.78], ["TopMetal2", 2461.824, 563.78], ["TopMetal2", 2872.128, 563.78], ["TopMetal2", 3282.432, 563.78], ["TopMetal2", 3692.736, 563.78],
  ["TopMetal2", 410.304, 743.78], ["TopMetal2", 820.608, 743.78], ["TopMetal2", 1230.912, 743.78], ["TopMetal2", 1641.216, 743.78], ["TopMetal2", 2051.520, 743.78], ["TopMetal2", 2461.824, 743.78], ["TopMetal2", 2872.128, 743.78], ["TopMetal2", 3282.432, 743.78], ["TopMetal2", 3692.736, 743.78],
  ["TopMetal2", 410.304, 923.78], ["TopMetal2", 820.608, 923.78], ["TopMetal2", 1230.912, 923.78], ["TopMetal2", 1641.216, 923.78], ["TopMetal2", 2051.520, 923.78], ["TopMetal2", 2461.824, 923.78], ["TopMetal2", 2872.128, 923.78], ["TopMetal2", 3282.432, 923.78], ["TopMetal2", 3692.736, 923.78],
  ["TopMetal2", 410.304, 1103.78], ["TopMetal2", 820.608, 1103.78], ["TopMetal2", 1230.912, 1103.78], ["TopMetal2", 1641.216, 1103.78], ["TopMetal2", 2051.520, 1103.78], ["TopMetal2", 2461.824, 1103.78], ["TopMetal2", 2872.128, 1103.78], ["TopMetal2", 3282.432, 1103.78], ["TopMetal2", 3692.736, 1103.78],
  ["TopMetal2", 410.304, 1283.78], ["TopMetal2", 820.608, 1283.78], ["TopMetal2", 1230.912, 1283.78], ["TopMetal2", 1641.216, 1283.78], ["TopMetal2", 2051.520, 1283.78], ["TopMetal2", 2461.824, 1283.78], ["TopMetal2", 2872.128, 1283.78], ["TopMetal2", 3282.432, 1283.78], ["TopMetal2", 3692.736, 1283.78],
  ["TopMetal2", 410.304, 1463.78], ["TopMetal2", 820.608, 1463.78], ["TopMetal2", 1230.912, 1463.78], ["TopMetal2", 1641.216, 1463.78], ["TopMetal2", 2051.520, 1463.78], ["TopMetal2", 2461.824, 1463.78], ["TopMetal2", 2872.128, 1463.78], ["TopMetal2", 3282.432, 1463.78], ["TopMetal2", 3692.736, 1463.78],
  ["TopMetal2", 410.304, 1643.78], ["TopMetal2", 820.608, 1643.78], ["TopMetal2", 1230.912, 1643.78], ["TopMetal2", 1641.216, 1643.78], ["TopMetal2", 2051.520, 1643.78], ["TopMetal2", 2461.824, 1643.78], ["TopMetal2", 2872.128, 1643.78], ["TopMetal2", 3282.432, 1643.78], ["TopMetal2", 3692.736, 1643.78],
]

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
