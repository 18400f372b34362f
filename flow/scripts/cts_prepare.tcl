# CLOCK WIRES
# The tree is estimated on the layer that its trunk is routed on. The platform's figure for clock
# wires (51 ohm/um) is far above M5's (19 ohm/um), and would size the tree for wires it never gets.
set_wire_rc -clock -layer $::env(MIN_CLK_ROUTING_LAYER)

source [file join [file dirname [info script]] gate_placement.tcl]
