# Frame number gate clocked by the inverted clk_smp, which the sign-off mutant draw left alive
s/^    \.clk         (clk),$/    .clk         (~clk),/
