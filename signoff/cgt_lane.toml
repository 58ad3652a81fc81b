include = "signoff/cgt_lane.limits.toml"
design = "designs/cgt_lane.json"

# clk_d4 is clk_smp divided by four at the top, and enters the lane on its own port in fixed phase
related_clocks = [["clk_smp", "clk_d4"]]

[files]
synth = "build/cgt_lane/synth/netlist.v"
def = "build/cgt_lane/final.def"
gds = "build/cgt_lane/final.gds"

# Memories
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/cgt_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cgt_lane.shift.sdc"]

# Port budgets, the contract with the top (derived in the lane's constraints)
# beam input: the top's pin budget plus 0.5 ns of top wiring
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [1.5, 13.8]

# ports that face the top's registers: 60% of one clk_smp period outside the lane
[[timing.port]]
name = ["frame_bin*", "frame_number*", "frame_run", "page_*", "table_write", "table_select", "table_page",
        "table_address*", "table_data*", "table_copy", "probe_subchannel*", "lane_index*", "rst_smp_n", "rst_d4_n"]
modes = ["func"]
input_ns = [0.0, 5.22]

[[timing.port]]
name = ["beat_*", "frame_mismatch", "slot_*", "probe_phase*", "table_busy"]
modes = ["func"]
output_ns = [0.0, 5.22]

# scan ports in functional mode, idle: scan_in keeps 40% of a clk_smp period outside; no chip
# register captures scan_out then, so the top gives its path the whole period and the lane all but the top's 2.0 ns wire
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 3.48]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 2.0]

# scan shift: outputs other than scan_out reach only the D side of the top's scan flops, which take
# their scan input in shift, so their hold counts from the capturing edge
[[timing.port]]
name = ["beat_*", "frame_mismatch", "slot_*", "probe_phase*", "table_busy"]
modes = ["shift"]
output_ns = [0.0, 8.5]

# scan shift: the top's 40% of the 20 ns period plus 0.5 ns of top wiring
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [1.0, 8.5]
output_ns = [-1.0, 8.5]

# drivers and loads on the top's side
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20.0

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
