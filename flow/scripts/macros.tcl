# VC BUFFER MACROS
# Two rows of three pairs at the south edge, away from mid-height. A pair is one slice of two VCs:
# the left macro is mirrored (MY) so that both turn their pins, all on one edge, to the channel between
# them, which the write data of the slice and both read words share.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
# By name the three slices of a VC's buffer follow each other, VC 0 first.
set macros [lsort -dictionary $macros]
if {[llength $macros] != 12} {
  utl::error FLW 921 "Expected 12 buffer macros, found [llength $macros]"
}

set master [[$block findInst [lindex $macros 0]] getMaster]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
set channel $::env(MACRO_PIN_CHANNEL)

# Macros stand on the site grid in x and on the M4 tracks in y (0.048 um), so that their pins, all on
# M4, meet the tracks in both orientations.
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}
proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}
set site 0.054
set right_offset [snap_up [expr {$width + $channel}] $site]
set pair_pitch [snap_up [expr {$right_offset + $width}] $site]

# The block keeps MACRO_SPINE_SIDE um of logic towards the spine and the rest towards the link.
set core_west [expr {double([$core xMin]) / $dbu}]
set block_east [expr {double([$core xMax]) / $dbu - $::env(MACRO_SPINE_SIDE)}]
set block_west [expr {$core_west + [snap_down [expr {$block_east - 3 * $pair_pitch - $core_west}] $site]}]
set block_south [snap_up [expr {double([$core yMin]) / $dbu}] 0.048]

# VC 2 and 3 in the lower row, VC 0 and 1 above.
foreach row {0 1} left_vc {2 0} {
  set y [expr {$block_south + $row * $height}]
  for {set slice 0} {$slice < 3} {incr slice} {
    set x [expr {$block_west + $slice * $pair_pitch}]
    set left [lindex $macros [expr {3 * $left_vc + $slice}]]
    set right [lindex $macros [expr {3 * ($left_vc + 1) + $slice}]]
    place_macro -macro_name $left -location [list $x $y] -orientation MY -exact
    place_macro -macro_name $right -location [list [expr {$x + $right_offset}] $y] -orientation R0 -exact
  }
}

foreach name $macros {
  set inst [$block findInst $name]
  $inst setPlacementStatus LOCKED
  utl::report "[format %-60s $name] [$inst getOrient] [expr {double([[$inst getBBox] xMin]) / $dbu}] [expr {double([[$inst getBBox] yMin]) / $dbu}]"
}

# CHANNELS
# Global placement keeps logic out of the pin channels, so that the wires from 304 pins find room.
# The blockage is soft: legalization may still put a cell there, and the taps stay.
set block_north [expr {$block_south + 2 * $height}]
for {set slice 0} {$slice < 3} {incr slice} {
  set x [expr {$block_west + $slice * $pair_pitch + $width}]
  create_blockage -region [list $x $block_south [expr {$x + $right_offset - $width}] $block_north] -soft
}
