# Frame timer whose frame number stops at 65535 instead of wrapping to 0
s/^  assign next_frame_number = frame_number + 16'd1;$/  assign next_frame_number = (frame_number == 16'hFFFF) ? 16'hFFFF : frame_number + 16'd1;/
