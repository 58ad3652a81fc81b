# cgt_lane at the 125 MHz grade: modes and port budgets, the same for both products

# Modes
[[mode]]
name = "func"
sdc = ["constraints/cgt_lane.func.sdc"]
vars = { GRADE = "125" }

[[mode]]
name = "shift"
sdc = ["constraints/cgt_lane.shift.sdc"]
vars = { GRADE = "125" }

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
input_ns = [0.0, 4.8]

[[timing.port]]
name = ["beat_*", "frame_mismatch", "slot_*", "probe_phase*", "table_busy"]
modes = ["func"]
output_ns = [0.0, 4.8]

# scan ports in functional mode, idle: scan_in keeps 40% of a clk_smp period outside; no chip
# register captures scan_out then, so the top gives its path the whole period and the lane all but the top's 2.0 ns wire
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 3.2]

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
