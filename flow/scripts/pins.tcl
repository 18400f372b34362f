# PIN SLOTS
# Pins of the vertical edges lie on every PIN_TRACK_STEPS track of each layer. An M6 slot is left out
# where it would meet a supply strap of M6, which runs to the core's edge at the same height.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc edge_ports {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

set strap_spans {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] == "M6"} {
        lappend strap_spans [list [$box yMin] [$box yMax]]
      }
    }
  }
}

set slots {}
foreach {layer_name step} $::env(PIN_TRACK_STEPS) {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set keep_out [expr {[$layer getSpacing] + [$layer getWidth]}]
  set tracks [$grid getGridY]
  for {set i 0} {$i < [llength $tracks]} {incr i $step} {
    set y [lindex $tracks $i]
    if {$y < [$die yMin] + $keep_out || $y > [$die yMax] - $keep_out} {
      continue
    }
    set free 1
    if {$layer_name == "M6"} {
      foreach span $strap_spans {
        if {$y > [lindex $span 0] - $keep_out && $y < [lindex $span 1] + $keep_out} {
          set free 0
          break
        }
      }
    }
    if {$free} {
      lappend slots [list $y $layer_name]
    }
  }
}
# The flow sources this file inside a procedure, so the procedures below share these as globals.
set ::pin_slots [lsort -integer -index 0 $slots]
set ::pin_dbu $dbu
set ::pin_die $die

# Slots between two heights in microns, from the top down
proc slots_between {top bottom} {
  set picked {}
  foreach slot $::pin_slots {
    set y [expr {double([lindex $slot 0]) / $::pin_dbu}]
    if {$y <= $top && $y >= $bottom} {
      set picked [linsert $picked 0 $slot]
    }
  }
  return $picked
}

# Places the ports on one edge, in order from the top down, spread evenly over the slots given.
proc place_on_edge {edge ports edge_slots} {
  set dbu $::pin_dbu
  set die $::pin_die
  set count [llength $ports]
  set free [llength $edge_slots]
  if {$count > $free} {
    utl::error FLW 911 "$count pins need more than the $free slots left on the $edge edge"
  }
  set x [expr {$edge == "west" ? [$die xMin] : [$die xMax]}]
  for {set i 0} {$i < $count} {incr i} {
    set slot [lindex $edge_slots [expr {$i * $free / $count}]]
    place_pin -pin_name [lindex $ports $i] -layer [lindex $slot 1] \
      -location [list [expr {double($x) / $dbu}] [expr {double([lindex $slot 0]) / $dbu}]] \
      -force_to_die_boundary
  }
}

# Lower end of the band that the slots of a pin count take from a given height down
proc band_bottom {top count} {
  set band [slots_between $top 0]
  return [expr {double([lindex [lindex $band [expr {$count - 1}]] 0]) / $::pin_dbu - 0.01}]
}

set top_edge [expr {double([$die yMax]) / $dbu - 0.5}]

# ALLOCATOR
# Request and grant pins sit at the east edge next to the north corner, which is mid-height in the
# assembled router, so that all four copies are equally far from the allocator. The band of
# ALLOCATOR_BAND um below the north edge is theirs alone.
set allocator [edge_ports {sa_*}]
set allocator_bottom [band_bottom $top_edge [llength $allocator]]
place_on_edge east $allocator [slots_between $top_edge $allocator_bottom]

# FEEDTHROUGHS
# Bit i enters on one edge and leaves on the other at the same height, so that each net runs straight.
set west_through {}
set east_through {}
foreach outer_in [edge_ports {ft_outer_in*}] outer_out [edge_ports {ft_outer_out*}] \
    inner_out [edge_ports {ft_inner_out*}] inner_in [edge_ports {ft_inner_in*}] {
  lappend west_through $outer_in $outer_out
  lappend east_through $inner_out $inner_in
}
set through_top [expr {double([$die yMax]) / $dbu - $::env(ALLOCATOR_BAND)}]
if {$allocator_bottom < $through_top} {
  utl::error FLW 913 "Allocator pins reach below the band kept for them, to $allocator_bottom um"
}
set through_bottom [band_bottom $through_top [llength $east_through]]
set macro_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_top [expr {max($macro_top, double([[$inst getBBox] yMax]) / $dbu)}]
  }
}
if {$through_bottom < $macro_top} {
  utl::error FLW 914 [format "Feedthrough pins reach down to %.3f um, below the macro rows at %.3f um" \
    $through_bottom $macro_top]
}
place_on_edge west $west_through [slots_between $through_top $through_bottom]
place_on_edge east $east_through [slots_between $through_top $through_bottom]
utl::report [format "Feedthrough pins from %.3f to %.3f um" $through_bottom $through_top]

# LINK
# Transmit bits run up the edge and receive bits down it. The copies are this view turned R180, MX
# and MY, so a link then meets the same pins of an identical neighbouring tile in bit order.
set below [expr {$through_bottom - 0.5}]
place_on_edge west [concat [edge_ports {rx_*}] [lreverse [edge_ports {tx_*}]]] [slots_between $below 0]

# SPINE
# Crossbar, configuration and counters below the feedthroughs, then clock, reset, strap and scan.
set spine [concat [edge_ports {xb_src_*}] [edge_ports {xb_dst_*}] [edge_ports {cfg_*}] \
  [edge_ports {stat_*}] [edge_ports {core_clk core_rst_n port_id* test_mode scan_*}]]
place_on_edge east $spine [slots_between $below 0]

# EVERY PORT PLACED
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 912 "Ports without a pin: $unplaced"
}
