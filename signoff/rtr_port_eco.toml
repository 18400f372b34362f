include = ["signoff/rtr_port.limits.toml", "signoff/rtr_port_feed.toml"]
name = "rtr_port-$variant"
design = "designs/rtr_port.json"

[vars]
variant = "eco_trial"

[files]
synth = "build/rtr_port/results/base/1_2_yosys.v"
def = "build/rtr_port/results/$variant/6_final.def"
gds = "build/rtr_port/results/$variant/6_final.gds"

# The released partition. A metal-only ECO reconnects spare cells where they stand, so every cell,
# fill cell and pin keeps its place.
[frozen]
start = "build/rtr_port/results/base/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "metal-only ECO: spare cells are wired in where they stand, and only the nets whose pins changed are routed again"

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.sv"]

[[mode]]
name = "func"
sdc = ["constraints/rtr_port/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtr_port/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan and stitched after global placement"

[[crossing]]
scheme = "static"
from = ["port_id"]
reason = "strap tied at the top level"

# PORT BUDGETS
# One set for all four placements. Shift budgets are eight times the functional ones.

[[timing.port]]
name = ["sa_down"]   # down flags of the five outputs
modes = ["func"]
input_ns = [0.0, 0.710]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["sa_*"]   # allocation loop, requests out and grants in; requests drive the spine's wires
modes = ["func"]
input_ns = [0.0, 0.915]
output_ns = [0.0, 1.070]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 20.0

[[timing.port]]
name = ["xb_src_*", "xb_dst_*"]   # crossbar, buffer read data out and switched flit in; read data drive the spine's wires
modes = ["func"]
input_ns = [0.0, 0.935]
output_ns = [0.0, 0.750]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 20.0

[[timing.port]]
name = ["rx_*", "tx_*"]   # mesh link, the top's 680 ps and 80 ps of port buffer, wire and tree offset; inputs 30 ps early for hold
modes = ["func"]
input_ns = [-0.030, 0.760]
output_ns = [0.0, 0.760]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["ft_outer_*"]   # feedthroughs at the link edge, the top's 560 ps and 80 ps
modes = ["func"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["ft_inner_*"]   # feedthroughs at the spine edge, the weight-bus stage registers
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["cfg_*", "stat_*", "port_id", "core_rst_n"]   # configuration, counters, strap and synchronous reset
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.800]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["scan_*", "test_mode"]   # scan, the top's half cycle and 250 ps of wire from the north edge
modes = ["func"]
input_ns = [0.0, 0.875]
output_ns = [0.0, 0.875]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["core_clk"]   # the clock port's driver
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["sa_down"]
modes = ["shift"]
input_ns = [0.0, 5.680]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["sa_*"]
modes = ["shift"]
input_ns = [0.0, 7.320]
output_ns = [0.0, 8.560]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 20.0

[[timing.port]]
name = ["xb_src_*", "xb_dst_*"]
modes = ["shift"]
input_ns = [0.0, 7.480]
output_ns = [0.0, 6.000]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 20.0

[[timing.port]]
name = ["rx_*", "tx_*"]
modes = ["shift"]
input_ns = [-0.030, 6.080]
output_ns = [0.0, 6.080]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["ft_outer_*"]
modes = ["shift"]
input_ns = [0.0, 5.120]
output_ns = [0.0, 5.120]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["ft_inner_*"]
modes = ["shift"]
input_ns = [0.0, 2.560]
output_ns = [0.0, 2.560]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["cfg_*", "stat_*", "port_id", "core_rst_n"]
modes = ["shift"]
input_ns = [0.0, 3.200]
output_ns = [0.0, 6.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 7.000]
output_ns = [0.0, 7.000]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["core_clk"]
modes = ["shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
