# Table port that takes requests while busy (~table_busy stuck at 1 in accept)
s/^  assign accept = ~table_busy & ~copy_request;$/  assign accept = 1'b1 \& ~copy_request;/
