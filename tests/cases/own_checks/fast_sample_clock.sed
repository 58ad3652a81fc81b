s/^create_clock -name clk_smp -period \$smp_period /create_clock -name clk_smp -period 1.0 /
