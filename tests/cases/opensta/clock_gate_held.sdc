create_clock -name clk -period 1000 [get_ports clk]
set_input_delay 0 -clock clk [get_ports {en test d}]
set_output_delay 0 -clock clk [get_ports q]

# Test mode: the gate passes every clock edge.
set_case_analysis 1 [get_ports test]
