/\\u_input_time_stage\.buffer_word\[5\]\$_DFF_P_ /,/;$/s/\.CLK([^)]*)/.CLK(clk_smp)/
