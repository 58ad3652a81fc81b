# Input time stage whose slot control word gate enable is held at 1
/^  cgt_clock_gate u_word_gate ($/,/^  );$/s/^    \.enable      (read_done),$/    .enable      (1'b1),/
