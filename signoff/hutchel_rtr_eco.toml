include = ["signoff/hutchel_rtr.limits.toml"]
name = "hutchel_rtr-$variant"
design = "design.json"
patience = 3

[vars]
variant = "eco_trial"

[files]
synth = "build/hutchel_rtr/results/base/1_2_yosys.v"
def = "build/hutchel_rtr/results/$variant/6_final.def"
gds = "build/hutchel_rtr/results/$variant/6_final.gds"

# The released top. A partition's metal-only ECO leaves the top's own cells, wires and clock tree
# as they are, and the top takes the partition's views and GDS of the same variant.
[frozen]
start = "build/hutchel_rtr/results/base/6_final.def"
keep = ["netlist", "placement", "base_layers", "clock_tree"]
reason = "the partition's metal-only ECO keeps its pins and outline, so the top's own layout stays"

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.sv"]

[[macro]]
name = "rtr_port"
lef = "build/rtr_port/results/$variant/rtr_port.lef"
gds = "build/rtr_port/results/$variant/6_final.gds"
lib = { slow = "build/rtr_port/results/$variant/rtr_port_slow.lib", fast = "build/rtr_port/results/$variant/rtr_port_fast.lib", typical = "build/rtr_port/results/$variant/rtr_port_typ.lib" }
report = "build/signoff_eco/rtr_port/report.json"

[[mode]]
name = "func"
sdc = ["constraints/hutchel_rtr/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hutchel_rtr/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan and stitched after global placement"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]"]
reason = "registers are word-aligned, so the byte offset is ignored, and no register has a field in write data bits 26 to 30"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n"]
modes = ["func"]
reason = "raw asynchronous resets, each released through its own two-flop synchronizer"

# Ports that the locked functional budgets leave out

[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "test_mode"]   # half of the period of the chain's clock, as in shift
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["core_clk", "axi_clk", "core_rst_n", "axi_rst_n"]   # clocks, and resets bounded by set_max_delay
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
