# Settings of the router's own that the build names for this level, kept in the database from here
if {[info exists ::env(LAYOUT_SETTINGS_TCL)] && $::env(LAYOUT_SETTINGS_TCL) != ""} {
  source $::env(LAYOUT_SETTINGS_TCL)
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set partition [$db findMaster $::env(PDN_PARTITIONS)]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}
proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# PARTITIONS
# The copies fill the core's height, a strip for port buffers outside them and the spine between.
# The R0 view is the south-west copy, with its link edge west and mid-height at its north edge.
set partition_width [microns [$partition getWidth]]
set partition_height [microns [$partition getHeight]]
set core_west [microns [$core xMin]]
set core_east [microns [$core xMax]]
set core_south [microns [$core yMin]]
set core_north [microns [$core yMax]]
set west_x [expr {$core_west + $::env(TOP_STRIP_WIDTH)}]
set east_x [expr {$core_east - $::env(TOP_STRIP_WIDTH) - $partition_width}]
set south_y $core_south
set north_y [expr {$core_north - $partition_height}]
set spine_west [expr {$west_x + $partition_width}]
set spine_east $east_x
set mid_height [expr {($south_y + $partition_height + $north_y) / 2}]

set corners {
  north {west north MX}
  east {east north R180}
  south {east south MY}
  west {west south R0}
}
set copies {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] != $partition} {
    continue
  }
  set name [$inst getName]
  set side ""
  dict for {direction corner} $corners {
    if {[string match "*_$direction" $name]} {
      set side $direction
    }
  }
  if {$side == ""} {
    utl::error FLW 951 "Partition $name names no side of the router"
  }
  lassign [dict get $corners $side] column row orientation
  set x [expr {$column == "west" ? $west_x : $east_x}]
  set y [expr {$row == "south" ? $south_y : $north_y}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  lappend copies $inst
}
if {[llength $copies] != 4} {
  utl::error FLW 952 "Expected 4 copies of [$partition getName], found [llength $copies]"
}

# Pins of each copy that miss the routing tracks of their layer
set tracks [dict create]
foreach inst $copies {
  set off_track [dict create]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    set name [$layer getName]
    if {![dict exists $tracks $name]} {
      dict set tracks $name [dict create]
      foreach y [[$block findTrackGrid $layer] getGridY] {
        dict set tracks $name $y 1
      }
    }
    set centre [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
    if {![dict exists $tracks $name $centre]} {
      dict incr off_track $name
    }
  }
  $inst setPlacementStatus LOCKED
  set bbox [$inst getBBox]
  utl::report [format "%-14s %-4s at %.3f %.3f, pins off track: %s" [$inst getName] [$inst getOrient] \
    [microns [$bbox xMin]] [microns [$bbox yMin]] [expr {[dict size $off_track] ? $off_track : "none"}]]
}

# Global placement keeps the top's logic out of the channels between the copies, which are left to
# wires. The blockages are soft, so legalization may still use them.
set channel_south [expr {$south_y + $partition_height}]
foreach {from to} [list $core_west $spine_west $spine_east $core_east] {
  create_blockage -region [list $from $channel_south $to $north_y] -soft
}

# LOCAL PORT BUFFERS
# Three rows of two mirrored pairs at the spine's south end, over a strip of rows that keeps the
# local port's pins, buffers and input registers next to the south edge. In a pair the left macro is
# mirrored (MY) so that both turn their pins, all on one edge, to the channel between them. A column
# holds the three slices of two VCs, VC 0 and 1 to the west.
set buffers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && $master != $partition} {
    lappend buffers [$inst getName]
  }
}
set buffers [lsort -dictionary $buffers]
if {[llength $buffers] != 12} {
  utl::error FLW 953 "Expected 12 buffer macros in the spine, found [llength $buffers]"
}

set master [[$block findInst [lindex $buffers 0]] getMaster]
set width [microns [$master getWidth]]
set height [microns [$master getHeight]]
set site 0.054
set track 0.048
set right_offset [snap_up [expr {$width + $::env(MACRO_PIN_CHANNEL)}] $site]
set pair_pitch [snap_up [expr {$right_offset + $width}] $site]
set columns_west [snap_down [expr {($spine_west + $spine_east) / 2 - $pair_pitch}] $site]
set rows_south [snap_up [expr {$core_south + $::env(LOCAL_PORT_STRIP)}] $track]
set rows_north [expr {$rows_south + 3 * $height}]
if {$rows_north > $mid_height - $::env(ALLOCATOR_BAND)} {
  utl::error FLW 954 "Local port buffers reach into the allocator band, to $rows_north um"
}

foreach column {0 1} left_vc {0 2} {
  set x [expr {$columns_west + $column * $pair_pitch}]
  for {set slice 0} {$slice < 3} {incr slice} {
    set y [expr {$rows_south + $slice * $height}]
    set left [lindex $buffers [expr {3 * $left_vc + $slice}]]
    set right [lindex $buffers [expr {3 * ($left_vc + 1) + $slice}]]
    place_macro -macro_name $left -location [list $x $y] -orientation MY -exact
    place_macro -macro_name $right -location [list [expr {$x + $right_offset}] $y] -orientation R0 -exact
  }
}
foreach name $buffers {
  set inst [$block findInst $name]
  $inst setPlacementStatus LOCKED
  utl::report "[format %-60s $name] [$inst getOrient] [microns [[$inst getBBox] xMin]] [microns [[$inst getBBox] yMin]]"
}

# Logic stays out of the pin channels, so that the wires from the macros' pins find room.
for {set column 0} {$column < 2} {incr column} {
  set x [expr {$columns_west + $column * $pair_pitch + $width}]
  create_blockage -region [list $x $rows_south [expr {$x + $right_offset - $width}] $rows_north] -soft
}

# ALLOCATOR
# The allocator is what lies between the copies' request pins and their grant pins: the cells in the
# fan-out of the one and the fan-in of the other. Registers that feed it and whose next state follows
# the requests (its round-robin pointers and the local port's requests and credits) go with it. All of them are fenced
# into the band at mid-height across the spine, which no other cell may enter.
proc combinational {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![$master isSequential]}]
}

proc cone {iterms direction} {
  set cells [dict create]
  set queue $iterms
  while {[llength $queue] > 0} {
    set iterm [lindex $queue end]
    set queue [lreplace $queue end end]
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach next [$net getITerms] {
      set inst [$next getInst]
      if {$direction == "forward" ? ![$next isInputSignal] : ![$next isOutputSignal]} {
        continue
      }
      if {[dict exists $cells [$inst getName]] || ![combinational $inst]} {
        continue
      }
      dict set cells [$inst getName] $inst
      foreach pin [$inst getITerms] {
        if {$direction == "forward" ? [$pin isOutputSignal] : [$pin isInputSignal]} {
          lappend queue $pin
        }
      }
    }
  }
  return $cells
}

set requests {}
set grants {}
foreach inst $copies {
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[string match sa_* $pin] && [$iterm isOutputSignal]} {
      lappend requests $iterm
    } elseif {[string match sa_grant* $pin] || [string match sa_dst_* $pin]} {
      lappend grants $iterm
    }
  }
}
set fanout [cone $requests forward]
set fanin [cone $grants backward]
set allocator {}
dict for {name inst} $fanout {
  if {[dict exists $fanin $name]} {
    dict set allocator $name $inst
  }
}

# Whether a net of the instance is driven by the cells given (inputs) or loads them (outputs)
proc touches {inst cells side} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {$side == "inputs" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
      continue
    }
    foreach other [$net getITerms] {
      if {$side == "inputs" ? ![$other isOutputSignal] : ![$other isInputSignal]} {
        continue
      }
      if {[$other getInst] != $inst && [dict exists $cells [[$other getInst] getName]]} {
        return 1
      }
    }
  }
  return 0
}
set loop_registers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] \
      && [touches $inst $fanout inputs] && [touches $inst $allocator outputs]} {
    dict set allocator [$inst getName] $inst
    incr loop_registers
  }
}

set area 0.0
dict for {name inst} $allocator {
  set master [$inst getMaster]
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
# The band's edges go out to the next row boundaries, so that no row's taps straddle the fence.
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set band_south [expr {$core_south + [snap_down [expr {$mid_height - $::env(ALLOCATOR_BAND) - $core_south}] $row_height]}]
set band_north [expr {$core_south + [snap_up [expr {$mid_height + $::env(ALLOCATOR_BAND) - $core_south}] $row_height]}]
set band [list $spine_west $band_south $spine_east $band_north]
set band_area [expr {($spine_east - $spine_west) * ($band_north - $band_south)}]
utl::report [format "Allocator: %d cells (%d registers), %.1f um2, in a band of %.1f um2 at %.3f to %.3f um" \
  [dict size $allocator] $loop_registers $area $band_area [lindex $band 1] [lindex $band 3]]

set region [odb::dbRegion_create $block allocator]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region {*}[lmap value $band {expr {round($value * $dbu)}}]
set group [odb::dbGroup_create $region allocator]
dict for {name inst} $allocator {
  $group addInst $inst
}

# CROSSBAR
# The multiplexers of the north and east outputs are fenced beside their copies' xb_dst pins. Three of
# each multiplexer's five sources lie in the south half (the local port's buffers and both south
# copies), so global placement took them south as well, and 820 nets then ran north through the
# 15 um beside the local port's buffers. Fenced beside their copies too, the south multiplexers drew
# 560 of their inputs across the buffers, where M6 is the only free horizontal layer. A multiplexer
# is the fan-in of its copy's xb_dst pins up to registers; its fence is as tall as those pins and
# holds it at XBAR_FENCE_DENSITY.
foreach inst $copies {
  set name [$inst getName]
  if {[[$inst getBBox] yMin] < round($mid_height * $dbu)} {
    continue
  }
  set inputs {}
  set pins_south 1e9
  set pins_north -1e9
  foreach iterm [$inst getITerms] {
    if {[string match xb_dst_* [[$iterm getMTerm] getName]]} {
      lappend inputs $iterm
      set pins_south [expr {min($pins_south, [microns [[$iterm getBBox] yMin]])}]
      set pins_north [expr {max($pins_north, [microns [[$iterm getBBox] yMax]])}]
    }
  }
  set multiplexer [cone $inputs backward]
  set area 0.0
  dict for {cell_name cell} $multiplexer {
    set master [$cell getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set south [expr {$core_south + [snap_down [expr {$pins_south - $core_south}] $row_height]}]
  set north [expr {$core_south + [snap_up [expr {$pins_north - $core_south}] $row_height]}]
  set width [snap_up [expr {$area / $::env(XBAR_FENCE_DENSITY) / ($north - $south)}] [expr {2 * $site}]]
  if {[[$inst getBBox] xMin] < round($spine_west * $dbu)} {
    set box [list $spine_west $south [expr {$spine_west + $width}] $north]
  } else {
    set box [list [expr {$spine_east - $width}] $south $spine_east $north]
  }
  set region [odb::dbRegion_create $block crossbar_$name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
  set group [odb::dbGroup_create $region crossbar_$name]
  dict for {cell_name cell} $multiplexer {
    if {[$cell getGroup] == "NULL"} {
      $group addInst $cell
    }
  }
  utl::report [format "Crossbar to %s: %d cells, %.1f um2, in %.3f %.3f %.3f %.3f" $name \
    [llength [$group getInsts]] $area {*}$box]
}

# AXI SLAVE AND CONFIGURATION READ DATA
# The AXI slave takes a box under the AXI pins, and the configuration's read-data registers a narrower
# box under its centre, so that the spare flops laid there are within reach of all of them. The boxes hold their members in and keep no other cell out, and they let
# the spare cells of each clock domain be laid beside these registers before placement. The pins are
# placed only with the power grid, centred on the spine, so the boxes take the pins' width
# (AXI_BOX_WIDTH) about the spine's centre.
set axi_west [snap_down [expr {($spine_west + $spine_east - $::env(AXI_BOX_WIDTH)) / 2}] $site]
set axi_east [snap_up [expr {($spine_west + $spine_east + $::env(AXI_BOX_WIDTH)) / 2}] $site]
set read_west [snap_down [expr {($spine_west + $spine_east - $::env(CONFIG_READ_BOX_WIDTH)) / 2}] $site]
set read_east [snap_up [expr {($spine_west + $spine_east + $::env(CONFIG_READ_BOX_WIDTH)) / 2}] $site]
set box_depth [snap_up $::env(AXI_BOX_DEPTH) $row_height]
set boxes [list \
  axi_slave $::env(AXI_SLAVE_CELLS) [list $axi_west [expr {$core_north - $box_depth}] $axi_east $core_north] \
  config_read $::env(CONFIG_READ_REGISTERS) \
    [list $read_west [expr {$core_north - 2 * $box_depth}] $read_east [expr {$core_north - $box_depth}]]]
foreach {name patterns box} $boxes {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
  set group [odb::dbGroup_create $region $name]
  set area 0.0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]] && [$inst getGroup] == "NULL"} {
        $group addInst $inst
        set master [$inst getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
      }
    }
  }
  utl::report [format "Box %s: %d cells, %.1f um2, in %.3f %.3f %.3f %.3f" $name \
    [llength [$group getInsts]] $area {*}$box]
}
