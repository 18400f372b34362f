set_input_delay -clock core_clk -max 760 [get_ports rx_flits*]
