create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [all_clocks]
set_timing_derate -early 0.8
set_timing_derate -late 1.2
set_input_delay 0 -clock clk [get_ports d]

# The output's budget is given against the clock at the reference register, as the hand-off's are.
set_output_delay 500 -max -clock clk -reference_pin [get_pins reference/CLK] [get_ports out]
set_output_delay 0 -min -clock clk -reference_pin [get_pins reference/CLK] [get_ports out]
