# SETUP
# Late paths are repaired here already, on placement wires and to the flow's setup margin, so that
# placement is judged at its worth.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACEMENT_SETUP_SLACK_MARGIN) -repair_tns 100

# PORT BUFFERS
# Setup repair takes out buffers where that gains time. At a margin of 12 ps it took 27 of the
# crossbar inputs' port buffers in the partition (p25), and sign-off wants a buffer at every port
# that switches, so each port left without one gets it back beside its pin. Clock ports, ports on
# a block's pin and unconnected ones keep none.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set returned 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net == "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports
      || [llength [$net getITerms]] == 0} {
    continue
  }
  set buffered 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]] || [$master isBlock]} {
      set buffered 1
    }
  }
  if {$buffered} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set location [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] \
    [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
  if {[$bterm getIoType] == "INPUT"} {
    insert_buffer -buffer_cell $::env(PORT_BUFFER_CELL) -net [get_nets [$net getName]] -location $location \
      -buffer_name input_returned -net_name input_returned
  } else {
    insert_buffer -buffer_cell $::env(PORT_BUFFER_CELL) -load_pins [get_ports [$bterm getName]] \
      -location $location -buffer_name output_returned -net_name output_returned
  }
  incr returned
}
utl::report "Port buffers returned after setup repair: $returned"

# THRESHOLD VOLTAGES
# Timing-driven placement takes SLVT wherever it gains, up to a quarter of the cells, the most that
# the requirements allow. Each SLVT cell with slack to spare gets its LVT twin back, in order of
# slack, and keeps it if the paths through it still meet the margin after the change. Cells held
# beside the pins keep their cell, since their port paths are timed against the tree only later.
set margin 25.0
set block [ord::get_db_block]
set db [ord::get_db]

proc vt_counts {block} {
  set counts [dict create L 0 R 0 SL 0]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt] && ![string match TAPCELL* $master]} {
      dict incr counts $vt
    }
  }
  return $counts
}

proc output_slack {cell} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack != "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set candidates {}
foreach cell [get_cells -filter "ref_name =~ *_ASAP7_75t_SL"] {
  lappend candidates [list [output_slack $cell] $cell]
}

set swapped 0
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
  lassign $candidate slack cell
  if {$slack < $margin} {
    break
  }
  set inst [sta::sta_to_db_inst $cell]
  if {[$inst getPlacementStatus] == "FIRM"} {
    continue
  }
  set master [[$inst getMaster] getName]
  set twin [$db findMaster [regsub {_SL$} $master _L]]
  if {$twin == "NULL"} {
    continue
  }
  $inst swapMaster $twin
  if {[output_slack $cell] < $margin} {
    $inst swapMaster [$db findMaster $master]
  } else {
    incr swapped
  }
}

set counts [vt_counts $block]
set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
utl::report [format "SLVT to LVT: %d cells. Cells %d: LVT %d, RVT %d, SLVT %d (%.1f%%)" $swapped $total \
  [dict get $counts L] [dict get $counts R] [dict get $counts SL] \
  [expr {100.0 * [dict get $counts SL] / $total}]]
