# SETUP
# Late paths are repaired here already, on placement wires, so that placement is judged at its worth.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100

# THRESHOLD VOLTAGES
# Timing-driven placement takes SLVT wherever it gains, up to a quarter of the cells, the most that
# the requirements allow. Each SLVT cell with slack to spare gets its LVT twin back, in order of
# slack, and keeps it if the paths through it still meet the margin after the change.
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
