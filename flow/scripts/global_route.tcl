# ROUTING LAYERS
# The platform's settings, with clock trunks on MIN_CLK_ROUTING_LAYER and up, where the tree was
# estimated.
source $::env(FASTROUTE_TCL)

# CAPACITY KEPT FOR DETAILED ROUTING
# Pairs of a layer and the share of it kept back, in place of the platform's quarter. Across the
# macro rows the partition's only open horizontal layer is M6, which carries the crossbar and link
# wires between the spine edge and the link edge as long straight runs with no pin to reach.
foreach {layer share} $::env(GLOBAL_ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $share
}

# REPAIR MARGINS
# The repair after global route times the global route's estimate. A level may give it margins of
# its own, which stand in for the flow's.
foreach kind {SETUP HOLD} {
  if {[info exists ::env(GLOBAL_ROUTE_${kind}_SLACK_MARGIN)]} {
    set ::env(${kind}_SLACK_MARGIN) $::env(GLOBAL_ROUTE_${kind}_SLACK_MARGIN)
    utl::report "Repair after global route: [string tolower $kind] margin $::env(${kind}_SLACK_MARGIN) ps"
  }
}
