# Frame timer whose bin count runs on through the divider's stall at a SYNC
s/^  assign count_next = restart ? 8'd3 : clock_stall ? frame_bin : frame_bin + 8'd1;$/  assign count_next = restart ? 8'd3 : frame_bin + 8'd1;/
