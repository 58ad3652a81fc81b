s/^create_clock -name clk_smp -period 8\.695 /create_clock -name clk_smp -period 1.0 /
