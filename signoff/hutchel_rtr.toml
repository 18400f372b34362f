include = ["signoff/hutchel_rtr.limits.toml", "signoff/hutchel_rtr_shared.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/hutchel_rtr/results/base/1_2_yosys.v"
def = "build/hutchel_rtr/results/base/6_final.def"
gds = "build/hutchel_rtr/results/base/6_final.gds"
