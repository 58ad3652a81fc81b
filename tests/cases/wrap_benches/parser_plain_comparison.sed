# Parser that compares F with N + 1 as plain numbers, so F across the wrap looks passed
s/^  assign commit_in_range = .*/  assign commit_in_range = ({1'b0, beat[63:48]} > {1'b0, arrival_frame} + 17'd1) \&\& (commit_distance < 16'd32768);/
