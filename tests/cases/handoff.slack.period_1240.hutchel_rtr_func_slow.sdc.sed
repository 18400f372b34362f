s/^create_clock -name core_clk -period 1250\.000000 /create_clock -name core_clk -period 1240.000000 /
