# PARTITION
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partition [$db findMaster $::env(PDN_PARTITIONS)]
if {$partition == "NULL"} {
  utl::error FLW 941 "No abstract of $::env(PDN_PARTITIONS) is loaded"
}
set partition_width [expr {double([$partition getWidth]) / $dbu}]
set partition_height [expr {double([$partition getHeight]) / $dbu}]

set site "NULL"
foreach lib [$db getLibs] {
  foreach candidate [$lib getSites] {
    if {[$candidate getName] == $::env(PLACE_SITE)} {
      set site $candidate
    }
  }
}
if {$site == "NULL"} {
  utl::error FLW 943 "No site $::env(PLACE_SITE) in the libraries"
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set rows [expr {$partition_height / $row_height}]
if {abs($rows - round($rows)) > 1e-6} {
  utl::error FLW 942 "Partition height $partition_height um is not a whole number of rows"
}

# TOP AREA
# Cells and macros of the top's own netlist, the partitions left out
set top_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {$master == $partition} {
    continue
  }
  set top_area [expr {$top_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
}

# CHANNEL
# The south copies stand at the die's south edge and keep their pins on the tracks. A north copy is
# mirrored, so its pin at height p lands at 2 x height + channel - p, which is on a track of pitch P
# only when 2 x height + channel = 2 x (p mod P) modulo P. The channel is the shortest whole number of
# rows that puts most pins on their tracks.
set tech [$db getTech]
set layer_pins [dict create]
foreach mterm [$partition getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      dict lappend layer_pins $layer [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
}

proc channel_misses {channel partition_height layer_pins tech dbu} {
  set misses 0
  dict for {layer centres} $layer_pins {
    set pitch [[$tech findLayer $layer] getPitch]
    set span [expr {round((2 * $partition_height + $channel) * $dbu)}]
    foreach centre $centres {
      if {($span - 2 * $centre) % $pitch != 0} {
        incr misses
      }
    }
  }
  return $misses
}

set best_channel {}
set best_misses {}
set first_row [expr {int(ceil($::env(TOP_CHANNEL_MIN) / $row_height - 1e-6))}]
set last_row [expr {int(floor($::env(TOP_CHANNEL_MAX) / $row_height + 1e-6))}]
for {set row $first_row} {$row <= $last_row} {incr row} {
  set channel [expr {$row * $row_height}]
  set misses [channel_misses $channel $partition_height $layer_pins $tech $dbu]
  if {$best_misses == {} || $misses < $best_misses} {
    set best_channel $channel
    set best_misses $misses
  }
}
set channel $best_channel
dict for {layer centres} $layer_pins {
  utl::report "Partition pins on $layer: [llength $centres]"
}
utl::report [format "Channel %.3f um: %d pins of the north copies off their tracks" $channel $best_misses]

# OUTLINE
set margin $::env(TOP_PIN_MARGIN)
set strip $::env(TOP_STRIP_WIDTH)
set height [expr {2 * $partition_height + $channel}]
set grid [expr {2 * $site_width}]

# The spine of RTL freeze, which held the synthesized cells and macros of all levels at the
# utilization given: the top's own, measured here, and four copies of the partition's, which its
# abstract does not carry. The spine that this netlist alone would give is reported beside it.
set all_levels [expr {$top_area + 4 * $::env(PARTITION_AREA)}]
set core_width [expr {$all_levels / $::env(ALL_LEVELS_UTILIZATION) / $height}]
set derived [expr {floor(($core_width - 2 * $strip - 2 * $partition_width) / $grid + 1e-6) * $grid}]
set spine $::env(TOP_SPINE_WIDTH)
if {abs($spine / $grid - round($spine / $grid)) > 1e-6} {
  utl::error FLW 944 "Spine width $spine um is not on the $grid um grid"
}
utl::report [format "Spine %.3f um as fixed at RTL freeze; this netlist at %.0f%% would give %.3f um" \
  $spine [expr {100 * $::env(ALL_LEVELS_UTILIZATION)}] $derived]
set width [expr {2 * $margin + 2 * $strip + 2 * $partition_width + $spine}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f 0 %.3f %.3f" $margin [expr {$width - $margin}] $height]
utl::report [format "Top: %d cells, %.1f um2; spine %.3f um, %.1f%% of it" $cells $top_area $spine \
  [expr {100.0 * $top_area / $spine / $height}]]
utl::report [format "All levels: %.1f um2 in a core of %.1f um2, %.1f%%" $all_levels \
  [expr {($width - 2 * $margin) * $height}] [expr {100.0 * $all_levels / ($width - 2 * $margin) / $height}]]
utl::report [format "Outline %.3f x %.3f um (%.2f to 1), partitions %.3f x %.3f um, channel %.3f um" \
  $width $height [expr {$width / $height}] $partition_width $partition_height $channel]
