set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set partition [$db findMaster $::env(PDN_PARTITIONS)]

# EDGES
# Links and the weight bus enter on the west and east edges on M4 and M6, the local port and the
# north-edge interfaces on M5 and M7, over the spine.
set edge_ports [dict create \
  west {north_* wbus_in* west_*} \
  east {east_* wbus_out* south_*} \
  south {local_*}]
# The flow sources this file inside a procedure, so the procedures below share these as globals.
set ::edge_layers [dict create west {M4 M6} east {M4 M6} north {M5 M7} south {M5 M7}]

set ::spine_west [$die xMin]
set ::spine_east [$die xMax]
foreach inst [$block getInsts] {
  if {[$inst getMaster] == $partition} {
    set box [$inst getBBox]
    if {[$box xMax] < ([$die xMin] + [$die xMax]) / 2} {
      set ::spine_west [expr {max($::spine_west, [$box xMax])}]
    } else {
      set ::spine_east [expr {min($::spine_east, [$box xMin])}]
    }
  }
}

# SLOTS
# Tracks of a layer along an edge, clear of the die's corners and of supply straps of the same layer,
# which run out to the core's edge. North and south slots lie over the spine, on every second track.
set ::straps [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict lappend ::straps [[$box getTechLayer] getName] $box
      }
    }
  }
}

proc free_slots {edge layer_name} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set keep_out [expr {[$layer getSpacing] + [$layer getWidth]}]
  set vertical_edge [expr {$edge in {west east}}]
  if {$vertical_edge} {
    set tracks [$grid getGridY]
    set low [expr {[$die yMin] + $keep_out}]
    set high [expr {[$die yMax] - $keep_out}]
  } else {
    set tracks [$grid getGridX]
    set low [expr {$::spine_west + $keep_out}]
    set high [expr {$::spine_east - $keep_out}]
  }
  set step [expr {$vertical_edge ? 1 : 2}]
  set slots {}
  for {set i 0} {$i < [llength $tracks]} {incr i $step} {
    set position [lindex $tracks $i]
    if {$position < $low || $position > $high} {
      continue
    }
    set free 1
    if {[dict exists $::straps $layer_name]} {
      foreach box [dict get $::straps $layer_name] {
        set from [expr {$vertical_edge ? [$box yMin] : [$box xMin]}]
        set to [expr {$vertical_edge ? [$box yMax] : [$box xMax]}]
        if {$position > $from - $keep_out && $position < $to + $keep_out} {
          set free 0
          break
        }
      }
    }
    if {$free} {
      lappend slots [list $position $layer_name]
    }
  }
  return $slots
}

proc place_at {edge port slot} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign $slot position layer
  switch $edge {
    west {set location [list [$die xMin] $position]}
    east {set location [list [$die xMax] $position]}
    south {set location [list $position [$die yMin]]}
    north {set location [list $position [$die yMax]]}
  }
  place_pin -pin_name $port -layer $layer -force_to_die_boundary \
    -location [lmap value $location {expr {double($value) / $dbu}}]
}

proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend group [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

set north_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set on_edge 0
  dict for {edge patterns} $edge_ports {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        set on_edge 1
      }
    }
  }
  if {!$on_edge} {
    lappend north_ports [$bterm getName]
  }
}

# LINKS AND WEIGHT BUS
# Each port of the west and east edges lies level with the partition pin that its net reaches, on
# the same layer, so the wire runs straight across the strip. That puts the north link above the bus
# and the west link below it on the west edge, and the east link, the bus and the south link on the
# east edge, as the mirrored copies present them.
foreach edge {west east} {
  set slots [dict create]
  foreach layer [dict get $::edge_layers $edge] {
    foreach slot [free_slots $edge $layer] {
      dict set slots $slot 1
    }
  }
  foreach pattern [dict get $edge_ports $edge] {
    set lowest {}
    set highest {}
    set ports [ports_matching [list $pattern]]
    set targets {}
    foreach port $ports {
      set target {}
      foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        if {[[$iterm getInst] getMaster] == $partition} {
          set mterm [$iterm getMTerm]
          set layer [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName]
          set target [list [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}] $layer]
        }
      }
      if {$target == {}} {
        utl::error FLW 961 "Port $port reaches no partition pin"
      }
      lappend targets [list $port {*}$target]
    }

    # Link ports are taken from the top down, each to the nearest free slot clear of the last one
    # and below it, so that a bundle keeps the partition pins' bit order. Pins on M4 and M6 closer
    # than a keep-out would be pushed apart by the pin placer. A change of layer counts as 0.1 um
    # there, so that a strap over the level slot doesn't push the rest of the bundle down. The
    # bus's pins keep to their pins' layers, in any order.
    set ordered [expr {![string match wbus* $pattern]}]
    set penalty [expr {round(($ordered ? 0.1 : 1.0) * $dbu)}]
    set gap 0
    foreach layer_name [dict get $::edge_layers $edge] {
      set layer [$tech findLayer $layer_name]
      set gap [expr {max($gap, [$layer getSpacing] + [$layer getWidth])}]
    }
    if {$ordered} {
      set targets [lsort -integer -decreasing -index 1 $targets]
    }
    set last {}
    set furthest 0
    foreach entry $targets {
      lassign $entry port centre layer
      set best {}
      foreach slot [dict keys $slots] {
        if {$ordered && $last != {} && [lindex $slot 0] > $last - $gap} {
          continue
        }
        set distance [expr {abs([lindex $slot 0] - $centre) + ([lindex $slot 1] == $layer ? 0 : $penalty)}]
        if {$best == {} || $distance < $best_distance} {
          set best $slot
          set best_distance $distance
        }
      }
      if {$best == {}} {
        utl::error FLW 962 "No slot left on the $edge edge for $port"
      }
      dict unset slots $best
      place_at $edge $port $best
      set last [lindex $best 0]
      set furthest [expr {max($furthest, abs($last - $centre))}]
      set y [expr {double($last) / $dbu}]
      set lowest [expr {$lowest == {} ? $y : min($lowest, $y)}]
      set highest [expr {$highest == {} ? $y : max($highest, $y)}]
    }
    utl::report [format "%-5s %-10s %4d pins from %.3f to %.3f um, at most %.3f um off their partition pins" \
      $edge $pattern [llength $ports] $lowest $highest [expr {double($furthest) / $dbu}]]
  }
}

# Ports spread evenly over the slots of an edge, in the order given, from west to east
proc place_spread {edge ports} {
  set slots {}
  foreach layer [dict get $::edge_layers $edge] {
    lappend slots {*}[free_slots $edge $layer]
  }
  set slots [lsort -integer -index 0 $slots]
  set count [llength $ports]
  set free [llength $slots]
  if {$count > $free} {
    utl::error FLW 963 "$count pins need more than the $free slots on the $edge edge"
  }
  for {set i 0} {$i < $count} {incr i} {
    place_at $edge [lindex $ports $i] [lindex $slots [expr {$i * $free / $count}]]
  }
  utl::report [format "%-5s %4d pins over %d slots" $edge $count $free]
}

# LOCAL PORT
# Inputs to the west half of the spine's south edge and outputs to the east half
set local_inputs [ports_matching {local_rx_valid local_rx_vc* local_rx_flit* local_tx_credit*}]
set local_outputs [ports_matching {local_rx_credit* local_tx_valid local_tx_vc* local_tx_flit*}]
place_spread south [concat $local_inputs $local_outputs]

# NORTH EDGE
# Clocks and resets at the middle, between the AXI4-Lite inputs and outputs, and scan at both ends
set north_order {scan_in* scan_en test_mode s_axi_aw* s_axi_w* s_axi_ar* s_axi_bready s_axi_rready \
  core_clk axi_clk core_rst_n axi_rst_n s_axi_b* s_axi_r* scan_out*}
set ordered {}
foreach port [ports_matching $north_order] {
  if {$port ni $ordered} {
    lappend ordered $port
  }
}
foreach port $north_ports {
  if {$port ni $ordered} {
    utl::error FLW 964 "Port $port has no place on any edge"
  }
}
place_spread north $ordered

# EVERY PORT PLACED
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 965 "Ports without a pin: $unplaced"
}
