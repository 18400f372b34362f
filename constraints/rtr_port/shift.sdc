# CLOCK
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register file has a typical view only, so its delays take 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_32x46]

# TEST CONTROLS
# Every scan flop shifts, and the clock gates pass the clock, while the chains are loaded.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 20 [get_ports -filter "direction == output" {sa_* xb_src_*}]

# PORT BUDGETS
# Each delay is eight times its functional figure, so it keeps the same share of the cycle.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Allocation loop, requests
set_output_delay {*}$core -max 8560 [get_ports -filter "direction == output" sa_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" sa_*]

# Allocation loop, grants
set_input_delay {*}$core -max 7320 [get_ports {sa_grant* sa_dst_*}]
set_input_delay {*}$core -min 0 [get_ports {sa_grant* sa_dst_*}]

# Down flags of the five outputs, from output port registers
set_input_delay {*}$core -max 5680 [get_ports sa_down*]
set_input_delay {*}$core -min 0 [get_ports sa_down*]

# Crossbar
set_output_delay {*}$core -max 6000 [get_ports xb_src_*]
set_output_delay {*}$core -min 0 [get_ports xb_src_*]
set_input_delay {*}$core -max 7480 [get_ports xb_dst_*]
set_input_delay {*}$core -min 0 [get_ports xb_dst_*]

# Mesh link
set link_inputs [get_ports -filter "direction == input" {rx_* tx_*}]
set link_outputs [get_ports -filter "direction == output" {rx_* tx_*}]
set_input_delay {*}$core -max 6080 $link_inputs
set_input_delay {*}$core -min -30 $link_inputs
set_output_delay {*}$core -max 6080 $link_outputs
set_output_delay {*}$core -min 0 $link_outputs

# Weight-bus feedthroughs
set_input_delay {*}$core -max 5120 [get_ports ft_outer_in*]
set_input_delay {*}$core -min 0 [get_ports ft_outer_in*]
set_output_delay {*}$core -max 2560 [get_ports ft_inner_out*]
set_output_delay {*}$core -min 0 [get_ports ft_inner_out*]
set_input_delay {*}$core -max 2560 [get_ports ft_inner_in*]
set_input_delay {*}$core -min 0 [get_ports ft_inner_in*]
set_output_delay {*}$core -max 5120 [get_ports ft_outer_out*]
set_output_delay {*}$core -min 0 [get_ports ft_outer_out*]

# Configuration, strap, counters and reset
set static_inputs [get_ports {cfg_* port_id* core_rst_n}]
set_input_delay {*}$core -max 3200 $static_inputs
set_input_delay {*}$core -min 0 $static_inputs
set_output_delay {*}$core -max 6400 [get_ports stat_*]
set_output_delay {*}$core -min 0 [get_ports stat_*]

# Scan
set scan_inputs [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$core -max 7000 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 7000 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
