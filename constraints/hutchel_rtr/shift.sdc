# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]

# The tester drives both clock pins from one timing set in shift, with rising edges aligned, so axi_clk is core_clk undivided.
create_generated_clock -name axi_clk -source [get_ports core_clk] -divide_by 1 [get_ports axi_clk]

set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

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

# PORT BUDGETS
# Every port has half of the 10 ns cycle outside, against the clock of its registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set axi [at_mean_arrival axi_clk]

# Mesh links, local port and weight bus
set core_inputs [get_ports -filter "direction == input" {north_* east_* south_* west_* local_* wbus_in*}]
set core_outputs [get_ports -filter "direction == output" {north_* east_* south_* west_* local_* wbus_out*}]
set_input_delay {*}$core -max 5000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# AXI4-Lite
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi -max 5000 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 5000 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# Scan
# Chain 55 holds the axi_clk registers and chains 0 to 54 the core_clk ones.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 55} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_inputs [get_ports [concat $core_scan_in scan_en test_mode]]
set_input_delay {*}$core -max 5000 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 5000 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$axi -max 5000 [get_ports {scan_in[55]}]
set_input_delay {*}$axi -min 0 [get_ports {scan_in[55]}]
set_output_delay {*}$axi -max 5000 [get_ports {scan_out[55]}]
set_output_delay {*}$axi -min 0 [get_ports {scan_out[55]}]

# RESETS
# The raw resets change at any time and reach only the asynchronous clears of their two-stage synchronizers.
# The wire to them is bounded to 1250 ps, the functional core cycle, instead of being timed against a clock.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {core_rst_n axi_rst_n}]

# A release at a random time can meet no removal check, and the synchronizers resolve it.
set_false_path -hold -from [get_ports {core_rst_n axi_rst_n}]
