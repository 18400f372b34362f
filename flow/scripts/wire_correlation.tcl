# ROUTED LEVEL
foreach lib $::env(CORRELATION_LIBS) {
  read_liberty $lib
}
read_db $::env(CORRELATION_DB)
read_sdc $::env(CORRELATION_SDC)
set_propagated_clock [all_clocks]
set folder $::env(CORRELATION_FOLDER)
set block [ord::get_db_block]

# WIRE VALUES
source $::env(CORRELATION_RC)
if {$::env(CORRELATION_CLOCK_LAYER) != ""} {
  set_wire_rc -clock -layer $::env(CORRELATION_CLOCK_LAYER)
}

# NETS
# Tie nets are constants, which the placement estimate leaves out, so they are marked here.
set table [open [file join $folder nets.txt] w]
puts $table "net kind rule ties pins"
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set rule [$net getNonDefaultRule]
  set ties 0
  foreach iterm [$net getITerms] {
    if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      incr ties
    }
  }
  puts $table [format "%s %s %s %d %d" [$net getName] [expr {[$net getSigType] == "CLOCK" ? "clock" : "signal"}] \
    [expr {$rule == "NULL" ? "-" : [$rule getName]}] $ties [expr {[$net getITermCount] + [$net getBTermCount]}]]
}
close $table
report_wire_length -net [get_nets *] -detailed_route -verbose -file [file join $folder routed.txt]

# GLOBAL ROUTE OF THE FINAL NETLIST
# The router keeps every net that has drawn wires as it is, so the wires and the old guides go first
# and the whole netlist is routed again as the flow's global route would.
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
  $net clearGuides
}
set_routing_layers -signal $::env(CORRELATION_SIGNAL_LAYERS)
set_routing_layers -clock $::env(CORRELATION_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(CORRELATION_SIGNAL_LAYERS) 0.25
foreach {layer share} $::env(CORRELATION_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $share
}
pin_access
global_route -congestion_iterations 30
report_wire_length -net [get_nets *] -global_route -verbose -file [file join $folder global_route.txt]

# GLOBAL ROUTE ESTIMATE
estimate_parasitics -global_routing -spef_file [file join $folder global_route.spef]

# PLACEMENT ESTIMATE
# It comes after the global route, which must see no estimate, as in the flow's own step. Two more
# runs at 1 and 2 for both kinds of wire tell the nets that follow set_wire_rc from those that the
# router prices by the layer values, such as clock trunks. The pin resistors of this estimate follow
# the via values loaded and not the wire value.
estimate_parasitics -placement -spef_file [file join $folder placement.spef]
set probes [file join $folder probes]
file mkdir $probes
foreach scale {1 2} {
  set_wire_rc -signal -resistance $scale -capacitance $scale
  set_wire_rc -clock -resistance $scale -capacitance $scale
  estimate_parasitics -placement -spef_file [file join $probes placement_$scale.spef]
}

if {!$::env(CORRELATION_PROBES)} {
  exit
}

# PROBES OF THE GLOBAL ROUTE ESTIMATE
# The estimate is linear in the values, so one run with a single layer or via at 1 and the rest at 0
# gives that layer's share of every net.
set top_level [[[$block getTech] findLayer [lindex [split $::env(CORRELATION_SIGNAL_LAYERS) -] 1]] getRoutingLevel]
set layers {}
set vias {}
foreach layer [[$block getTech] getLayers] {
  if {[$layer getType] == "ROUTING" && [$layer getRoutingLevel] <= $top_level} {
    lappend layers [$layer getName]
  } elseif {[$layer getType] == "CUT" && [llength $layers] > 0 && [llength $vias] < $top_level - 1} {
    lappend vias [$layer getName]
  }
}

proc clear_values {} {
  foreach layer $::layers {
    set_layer_rc -layer $layer -resistance 0 -capacitance 0
  }
  foreach via $::vias {
    set_layer_rc -via $via -resistance 0
  }
}
clear_values
estimate_parasitics -global_routing -spef_file [file join $probes global_route_zero.spef]
foreach layer $layers {
  clear_values
  set_layer_rc -layer $layer -resistance 1 -capacitance 1
  estimate_parasitics -global_routing -spef_file [file join $probes global_route_$layer.spef]
}
foreach via $vias {
  clear_values
  set_layer_rc -via $via -resistance 1
  estimate_parasitics -global_routing -spef_file [file join $probes global_route_$via.spef]
}
