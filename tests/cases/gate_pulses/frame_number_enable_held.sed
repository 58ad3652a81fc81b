# Frame number gate whose enable is held at 1
s/^  assign frame_number_load = restart | frame_wrap;$/  assign frame_number_load = 1'b1;/
