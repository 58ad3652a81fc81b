/^set_max_delay 8\.695 -from \[get_clocks clk_d2\] -to \[get_clocks clk_d4\]$/d
