# Lane whose clk_d4 reset register is bypassed as in test mode, so the d4 domain leaves reset one edge early
/^  cgt_lane_reset u_reset_d4 ($/,/^  );$/s/^    \.test_mode   (test_mode),$/    .test_mode   (1'b1),/
