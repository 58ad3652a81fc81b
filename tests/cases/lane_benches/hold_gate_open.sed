# Probe whose hold gate enable is held at 1
/^  cgt_clock_gate u_hold_gate ($/,/^  );$/s/^    \.enable      (hold_due),$/    .enable      (1'b1),/
