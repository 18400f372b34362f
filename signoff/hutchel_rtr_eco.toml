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
except = ["u_config.event_q*", "u_config.event_clear_q*", "u_config.settle_q*", "u_config.down_before_q*"]
reason = "the registers of the link-event register are new sinks of the clock tree"

# Estimates made before the first run: 14 registers and about 50 gates, no cell of the start removed
# or moved, and 200 nets rerouted. Each goal stands at its estimate. The registered flags of the cycle
# before took 10 cells more than the estimate, within the bound. The nets rerouted count the start
# nets that cross a new cell's sites, which the stage leaves free to move while it holds the rest.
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
