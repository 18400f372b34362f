# PORT BUFFERS
# The ports are buffered here rather than by the flow, so that the buffers of the west and east ports
# can join the strips' fence before global placement. They are dont_touch until placement ends,
# because the flow removes every other buffer ahead of timing-driven placement.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $::env(DONT_USE_CELLS)
remove_buffers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
buffer_ports
# The flow sources this file inside a procedure; the step after placement reads the lists as globals.
set ::port_buffers {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend ::port_buffers [$inst getName]
  }
}

# The weight bus's input buffers drive the strip's wire to a west copy's feedthrough, whose share of
# the bus's path is 80 ps. Repair had left BUFx2 there, which took 91 ps on a route of 8 fF, since the
# whole path had slack. They are BUFx4 and stay as they are through the flow.
set bus_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set ::bus_buffers {}
foreach bterm [$block getBTerms] {
  if {![string match wbus_in* [$bterm getName]]} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[lsearch -exact $::port_buffers [$inst getName]] >= 0} {
      $inst swapMaster $bus_buffer
      lappend ::bus_buffers [$inst getName]
    }
  }
}
foreach name $::port_buffers {
  [$block findInst $name] setDoNotTouch 1
}
utl::report "Port buffers: [llength $::port_buffers], of which [llength $::bus_buffers] BUFx4 on the weight bus"

# STRIPS
# The strips between the copies and the west and east edges hold only what serves the edge ports:
# the port buffers and the ties of the copies' unused outer inputs. These are the cells whose nets
# reach nothing but ports, pins on the copies' outer edges and other such cells. A fence keeps every
# other cell out.
set partition [[ord::get_db] findMaster $::env(PDN_PARTITIONS)]
set core [$block getCoreArea]
set west_edge [$core xMax]
set east_edge [$core xMin]
set copies {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] == $partition} {
    lappend copies $inst
    set west_edge [expr {min($west_edge, [[$inst getBBox] xMin])}]
    set east_edge [expr {max($east_edge, [[$inst getBBox] xMax])}]
  }
}

set outer_pins [dict create]
set reach [expr {round(1.0 * $dbu)}]
foreach inst $copies {
  foreach iterm [$inst getITerms] {
    set box [$iterm getBBox]
    if {[$box xMax] < $west_edge + $reach || [$box xMin] > $east_edge - $reach} {
      dict set outer_pins [$iterm getId] 1
    }
  }
}

proc serves_edge {inst candidates outer_pins} {
  set reaches_edge 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      if {[dict exists $outer_pins [$other getId]]} {
        set reaches_edge 1
      } elseif {[$other getInst] != $inst && ![dict exists $candidates [[$other getInst] getName]]} {
        return 0
      }
    }
  }
  return $reaches_edge
}

set candidates [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    dict set candidates [$inst getName] $inst
  }
}
set changed 1
while {$changed} {
  set changed 0
  dict for {name inst} $candidates {
    if {![serves_edge $inst $candidates $outer_pins]} {
      dict unset candidates $name
      set changed 1
    }
  }
}

# Each strip is a fence of its own, since a fence of two boxes is placed as their common bounding box.
# A cell goes to the side of the ports and pins that it reaches.
proc edge_side {inst centre} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach bterm [$net getBTerms] {
      return [expr {[[$bterm getBBox] xMin] < $centre ? "west" : "east"}]
    }
    foreach other [$net getITerms] {
      if {[[$other getInst] getMaster] == $::partition} {
        return [expr {[[$other getBBox] xMin] < $centre ? "west" : "east"}]
      }
    }
  }
  return ""
}
set ::partition $partition
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set sides [dict create west [list [$core xMin] $west_edge] east [list $east_edge [$core xMax]]]
set groups [dict create]
dict for {side span} $sides {
  set region [odb::dbRegion_create $block strip_$side]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [lindex $span 0] [$core yMin] [lindex $span 1] [$core yMax]
  dict set groups $side [odb::dbGroup_create $region strip_$side]
}
set unplaced 0
dict for {name inst} $candidates {
  set side [edge_side $inst $centre]
  if {$side == ""} {
    incr unplaced
    continue
  }
  [dict get $groups $side] addInst $inst
}
utl::report "Strips: [dict size $candidates] cells that serve the edge ports, $unplaced without a side"

# The spare clusters laid in a strip are members of its fence.
set spares 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [$inst getGroup] != "NULL"} {
    continue
  }
  set x [lindex [$inst getLocation] 0]
  dict for {side span} $sides {
    if {$x >= [lindex $span 0] && $x < [lindex $span 1]} {
      [dict get $groups $side] addInst $inst
      incr spares
    }
  }
}
utl::report "Strips: $spares spare cells"
