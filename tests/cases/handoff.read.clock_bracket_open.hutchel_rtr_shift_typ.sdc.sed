s/^\(create_clock -name core_clk .*\[get_ports {core_clk}\)\]$/\1/
