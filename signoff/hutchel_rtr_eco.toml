include = ["signoff/hutchel_rtr.limits.toml", "signoff/hutchel_rtr_shared.toml"]
name = "hutchel_rtr-eco"
design = "build/eco/hutchel_rtr.json"
patience = 3

[files]
synth = "build/hutchel_rtr_eco/synth/netlist.v"
def = "build/hutchel_rtr/results/eco/6_final.def"
gds = "build/hutchel_rtr/results/eco/6_final.gds"

# The routed top of release 1.1, which the ECO starts from. The new registers join the clock tree's
# leaves and one scan chain, and the fillers near the configuration block make way for the new cells.
[frozen]
start = "build/hutchel_rtr/results/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_config.event_q*", "u_config.event_clear_q*", "u_config.settle_q*", "FILLER_*"]
reason = "the link-event registers are new sinks of the clock tree, and fillers in a 12 um window round the configuration block were replaced around the new cells"

# Estimates before the first run: 14 registers and about 50 gates, no cell of the start removed or
# moved, and about 70 new nets with some 50 start nets that gain or lose a pin, plus the router's
# changes to neighbours.
[[goal]]
figure = "cells_added"
max = 80

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 200
