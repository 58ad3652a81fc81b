# Input time stage whose slot tag gate enable is held at 1
/^  cgt_clock_gate u_tag_gate ($/,/^  );$/s/^    \.enable      (bin == LAUNCH_LEAD),$/    .enable      (1'b1),/
