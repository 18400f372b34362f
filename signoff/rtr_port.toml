include = "signoff/rtr_port.limits.toml"
design = "designs/rtr_port.json"

[files]
synth = "build/rtr_port/results/base/1_2_yosys.v"
def = "build/rtr_port/results/base/6_final.def"
gds = "build/rtr_port/results/base/6_final.gds"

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
