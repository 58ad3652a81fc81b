# Table port that enables slot control port A in every busy cycle, as for the frequency table
s/^  assign control_busy_access = filling ? ~count\[0\] : ~count\[8\];$/  assign control_busy_access = 1'b1;/
