source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set start $::env(ECO_START)
set out $::env(ECO_RESULTS)
file mkdir $out

read_db $start/6_final.odb
read_sdc $start/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] upper_metal_rc.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc report_slack {stage} {
  foreach corner $::env(CORNERS) {
    utl::report "ECO slack $stage, $corner corner"
    report_checks -path_delay max -corner $corner -format slack_only -digits 1
    report_checks -path_delay min -corner $corner -format slack_only -digits 1
  }
}

# SLACK BEFORE
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $start/6_final.spef
}
report_slack before

# Routing layers and capacities as in the flow. The router follows every edit from here on and
# routes the nets that they touch at the end.
source [file join [file dirname [info script]] global_route.tcl]
global_route -start_incremental

# CELLS OF RELEASE 1.1
# Registers keep their RTL names with the mapped cell's suffix after a dollar sign, and the
# database escapes their brackets. Each one is found by its name up to that sign, without the
# escapes, and must exist exactly once.
set registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^([^$]+)\$} [$inst getName] -> register]} {
    dict lappend registers [string map {\\ {}} $register] $inst
  }
}

# A new register's name as synthesis of the patched RTL gives it
proc register_name {name suffix} {
  return "[string map {[ \\[ ] \\]} $name]\$$suffix"
}

proc register {name} {
  if {![dict exists $::registers $name] || [llength [dict get $::registers $name]] != 1} {
    utl::error FLW 901 "ECO: register $name is missing or not unique"
  }
  return [lindex [dict get $::registers $name] 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 902 "ECO: [$inst getName]/$pin has no net"
  }
  return $net
}

# Every flop is a scan flop with only an inverted output, so QN carries the complement.
proc inverted {register} {
  return [pin_net [register $register] QN]
}

proc partition_pin_net {inst_name pin} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 903 "ECO: partition $inst_name is missing"
  }
  return [pin_net $inst $pin]
}

set rdata {}
for {set bit 0} {$bit < 5} {incr bit} {
  lappend rdata [register "u_config.rdata_q\[$bit\]"]
}
set error_flop [register u_config.error_q]
set reset_flop [register {u_spine_reset_pipe.chain[1]}]

# Down flags of the five output ports, as LINK reads them. The local port's flag is inverted here,
# and its true level is found once the block's place is known.
set flag_pins {}
foreach port {north east south west} {
  lappend flag_pins [partition_pin_net u_port_$port sa_out_down]
}
lappend flag_pins [inverted u_local.u_output.down]

# The spine's reset, active low, is the last register of its pipe. The true level is taken from
# the buffer of its tree that stands nearest the configuration block.
set reset_n_inverted [pin_net $reset_flop QN]

proc center {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}
set site [center [concat $rdata [list $error_flop]]]

proc distance {inst point} {
  set box [$inst getBBox]
  return [expr {abs(([$box xMin] + [$box xMax]) / 2 - [lindex $point 0]) \
    + abs(([$box yMin] + [$box yMax]) / 2 - [lindex $point 1])}]
}

# The true level of a register's output: the net after an inverter on its inverted output, or after
# a buffer below that inverter, whichever is driven nearest the given point.
proc nearest_true_copy {inverted point} {
  set found ""
  set nearest ""
  set frontier {}
  foreach iterm [$inverted getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match INV* [[$inst getMaster] getName]]} {
      lappend frontier $inst
    }
  }
  while {[llength $frontier] > 0} {
    set inst [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    set net [pin_net $inst Y]
    set gap [distance $inst $point]
    if {$nearest eq "" || $gap < $nearest} {
      set nearest $gap
      set found $net
    }
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$load getMaster] getName]]} {
        lappend frontier $load
      }
    }
  }
  if {$found eq ""} {
    utl::error FLW 904 "ECO: no true-level copy of [$inverted getName]"
  }
  utl::report "ECO: true level of [$inverted getName] taken from [$found getName],\
 [expr {$nearest / $::dbu}] um from the block"
  return $found
}

set reset_n [nearest_true_copy $reset_n_inverted $site]
lset flag_pins 4 [nearest_true_copy [lindex $flag_pins 4] $site]

set active_n [inverted u_config.active_q]
set write_n [inverted u_axi_slave.write_q]
set strobe_n [inverted {u_axi_slave.wstrb_q[0]}]

# NEW CELLS
# Instance and net names of the new logic start with eco_, registers take the names that synthesis
# of the patched RTL gives them.
set new_insts {}
set new_nets {}
set touched_nets {}

proc cell {name master connections} {
  set lib_cell [$::db findMaster $master]
  if {$lib_cell eq "NULL"} {
    utl::error FLW 905 "ECO: no cell $master"
  }
  set inst [odb::dbInst_create $::block $lib_cell $name]
  lappend ::new_insts $inst
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
    if {[lsearch -exact $::new_nets $net] < 0} {
      lappend ::touched_nets $net
    }
  }
  return $inst
}

proc net {name} {
  set net [odb::dbNet_create $::block $name]
  lappend ::new_nets $net
  return $net
}

# The new logic takes the spine's reset through a buffer and an inverter of its own, so that the
# reset tree of the start gains one load, not sixteen, and its paths keep their delay.
set reset_tap $reset_n
set reset_n [net eco_reset_n]
cell eco_reset_buf BUFx2_ASAP7_75t_R [list A $reset_tap Y $reset_n]
set reset_n_local_inverted [net eco_reset_n_inv]
cell eco_reset_inv INVx1_ASAP7_75t_R [list A $reset_n Y $reset_n_local_inverted]

# Address decode of word 5 from each address register, selected by the transfer's direction
proc word_5 {prefix} {
  set bits {}
  for {set bit 0} {$bit < 10} {incr bit} {
    lappend bits [inverted "u_axi_slave.${prefix}_address_q\[$bit\]"]
  }
  set low_set [net eco_${prefix}_bits_0_2]
  cell eco_${prefix}_bits_0_2_nor NOR2x1_ASAP7_75t_R [list A [lindex $bits 0] B [lindex $bits 2] Y $low_set]
  set high_clear [net eco_${prefix}_bits_5_9]
  cell eco_${prefix}_bits_5_9_and AND5x1_ASAP7_75t_R [list A [lindex $bits 5] B [lindex $bits 6] \
    C [lindex $bits 7] D [lindex $bits 8] E [lindex $bits 9] Y $high_clear]
  set low_clear [net eco_${prefix}_bits_1_3_4]
  cell eco_${prefix}_bits_1_3_4_and AND4x1_ASAP7_75t_R [list A [lindex $bits 1] B [lindex $bits 3] \
    C [lindex $bits 4] D $low_set Y $low_clear]
  set match [net eco_${prefix}_word_5]
  cell eco_${prefix}_word_5_and AND2x2_ASAP7_75t_R [list A $high_clear B $low_clear Y $match]
  return $match
}

set write [net eco_write]
cell eco_write_inv INVx1_ASAP7_75t_R [list A $write_n Y $write]
set select [net eco_select_event]
cell eco_select_event_mux AO22x1_ASAP7_75t_R [list A1 [word_5 aw] A2 $write B1 [word_5 ar] B2 $write_n Y $select]

set active [net eco_active]
cell eco_active_inv INVx1_ASAP7_75t_R [list A $active_n Y $active]

# Read of the register in the access cycle, and the write that clears
set read_event [net eco_read_event]
cell eco_read_event_and AND4x1_ASAP7_75t_R [list A $reset_n B $active C $write_n D $select Y $read_event]
set strobe [net eco_strobe_0]
cell eco_strobe_0_inv INVx1_ASAP7_75t_R [list A $strobe_n Y $strobe]
set write_event [net eco_write_event]
cell eco_write_event_and AND5x1_ASAP7_75t_R [list A $reset_n B $active C $write D $select E $strobe Y $write_event]
set write_event_n [net eco_write_event_n]
cell eco_write_event_inv INVx1_ASAP7_75t_R [list A $write_event Y $write_event_n]

# Cycles since reset: one more bit set each cycle, rises recorded once the last is set
set settle_n {}
set settle_d $reset_n
for {set stage 0} {$stage < 4} {incr stage} {
  set q_n [net eco_settle_q_n_$stage]
  set suffix [expr {$stage == 0 ? "_DFF_P_" : "_SDFF_PP0_"}]
  set flop [cell [register_name "u_config.settle_q\[$stage\]" $suffix] SDFHx1_ASAP7_75t_R [list D $settle_d QN $q_n]]
  lappend settle_n $q_n
  if {$stage < 3} {
    set settle_d [net eco_settle_d_[expr {$stage + 1}]]
    cell eco_settle_d_[expr {$stage + 1}]_nor NOR2x1_ASAP7_75t_R [list A $reset_n_local_inverted B $q_n Y $settle_d]
  }
}
set recording [net eco_recording]
cell eco_recording_inv INVx1_ASAP7_75t_R [list A [lindex $settle_n 3] Y $recording]

# Event and clear registers, one pair a port
set data_flops {}
for {set port 0} {$port < 5} {incr port} {
  set flag [lindex $flag_pins $port]

  # The flag of the cycle before is a register of its own, as in the RTL. The local port keeps
  # the same value in u_local.down_q, but sign-off proves the netlist against the RTL register by
  # register, and a shared copy has no partner there.
  set before_d [net eco_down_before_d_$port]
  cell eco_down_before_d_${port}_and AND2x2_ASAP7_75t_R [list A $reset_n B $flag Y $before_d]
  set before_n [net eco_down_before_q_n_$port]
  cell [register_name "u_config.down_before_q\[$port\]" _SDFF_PP0_] SDFHx1_ASAP7_75t_R \
    [list D $before_d QN $before_n]

  set clear_d [net eco_event_clear_d_$port]
  set data_n [inverted "u_axi_slave.wdata_q\[$port\]"]
  cell eco_event_clear_d_${port}_nor NOR2x1_ASAP7_75t_R [list A $write_event_n B $data_n Y $clear_d]
  set clear_n [net eco_event_clear_q_n_$port]
  cell [register_name "u_config.event_clear_q\[$port\]" _SDFF_PP0_] SDFHx1_ASAP7_75t_R [list D $clear_d QN $clear_n]

  set event_n [net eco_event_q_n_$port]
  set event [net eco_event_q_$port]
  cell eco_event_q_${port}_inv INVx1_ASAP7_75t_R [list A $event_n Y $event]
  set kept [net eco_event_kept_$port]
  cell eco_event_kept_${port}_and AND2x2_ASAP7_75t_R [list A $event B $clear_n Y $kept]
  set rise [net eco_event_rise_$port]
  cell eco_event_rise_${port}_and AND3x1_ASAP7_75t_R [list A $flag B $before_n C $recording Y $rise]
  set event_d [net eco_event_d_$port]
  cell eco_event_d_${port}_oa OA21x2_ASAP7_75t_R [list A1 $rise A2 $kept B $reset_n Y $event_d]
  cell [register_name "u_config.event_q\[$port\]" _SDFF_PP0_] SDFHx1_ASAP7_75t_R [list D $event_d QN $event_n]
  lappend data_flops $port $event
}

# PATCH AT THE RESPONSE REGISTERS
# Word 5 is unmapped in release 1.1, so a read there loads 0 and an error. The old logic stays at
# each D pin, the event bits are ORed into read data bits 0 to 4, and the error is cleared.
proc patch_d {flop name master connections} {
  set d [$flop findITerm D]
  set old [$d getNet]
  $d disconnect
  lappend ::touched_nets $old
  set patched [net $name]
  cell ${name}_gate $master [concat [string map [list @OLD $old] $connections] [list Y $patched]]
  $d connect $patched
}

foreach {port event} $data_flops {
  patch_d [lindex $rdata $port] eco_rdata_d_$port AO21x1_ASAP7_75t_R \
    [list A1 $read_event A2 $event B @OLD]
}
set error_clear [net eco_error_clear_n]
cell eco_error_clear_nand NAND2x1_ASAP7_75t_R [list A $active B $select Y $error_clear]
patch_d $error_flop eco_error_d AND2x2_ASAP7_75t_R [list A @OLD B $error_clear]

utl::report "ECO: [llength $new_insts] cells and [llength $new_nets] nets added"

# PLACEMENT
# Every start cell is locked and the fillers in the window give way. The detailed router holds the
# start's wires, and a new pin under a held wire on M1 or M2 has no access. Each new cell therefore
# takes the free sites that the fewest start nets cross on those layers and their vias, weighed
# against its distance from the pins it connects to, and only the nets that still cross a new cell
# are free to move.
set is_new [dict create]
foreach inst $new_insts {
  dict set is_new [$inst getName] 1
}
set half [expr {round($::env(ECO_WINDOW) * $dbu / 2)}]
set window [list [expr {[lindex $site 0] - $half}] [expr {[lindex $site 1] - $half}] \
  [expr {[lindex $site 0] + $half}] [expr {[lindex $site 1] + $half}]]
lassign $window window_x0 window_y0 window_x1 window_y1
set statuses [dict create]
set fillers_removed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $is_new $name]} {
    continue
  }
  set box [$inst getBBox]
  if {[string match FILLER_* $name] && [$box xMax] > $window_x0 && [$box xMin] < $window_x1 \
      && [$box yMax] > $window_y0 && [$box yMin] < $window_y1} {
    odb::dbInst_destroy $inst
    incr fillers_removed
    continue
  }
  dict set statuses $name [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
utl::report "ECO: $fillers_removed fillers removed in a window of $::env(ECO_WINDOW) um"

# Rows of the window
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $window_y0 || [$box yMax] > $window_y1} {
    continue
  }
  set site_width [[$row getSite] getWidth]
  set origin [lindex [$row getOrigin] 0]
  set first [expr {max(0, int(ceil(double($window_x0 - $origin) / $site_width)))}]
  set last [expr {min([$row getSiteCount], int(floor(double($window_x1 - $origin) / $site_width)))}]
  lappend rows [list [$box yMin] [$box yMax] $origin $first $last [$row getOrient]]
}

proc row_sites {row x0 x1} {
  lassign $row y0 y1 origin first last
  set from [expr {max($first, int(floor(double($x0 - $origin) / $::site_width)))}]
  set to [expr {min($last - 1, int(ceil(double($x1 - $origin) / $::site_width)) - 1)}]
  return [list $from $to]
}

# Free sites: not under a start cell, a fence or a blockage
array set free {}
for {set r 0} {$r < [llength $rows]} {incr r} {
  lassign [lindex $rows $r] y0 y1 origin first last
  for {set i $first} {$i < $last} {incr i} {
    set free($r,$i) 1
  }
}
proc take_box {x0 y0 x1 y1} {
  for {set r 0} {$r < [llength $::rows]} {incr r} {
    set row [lindex $::rows $r]
    if {$y1 <= [lindex $row 0] || $y0 >= [lindex $row 1]} {
      continue
    }
    lassign [row_sites $row $x0 $x1] from to
    for {set i $from} {$i <= $to} {incr i} {
      unset -nocomplain ::free($r,$i)
    }
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $is_new [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] > $window_x0 && [$box xMin] < $window_x1 && [$box yMax] > $window_y0 && [$box yMin] < $window_y1} {
    take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach region [$block getRegions] {
  foreach boundary [$region getBoundaries] {
    take_box [$boundary xMin] [$boundary yMin] [$boundary xMax] [$boundary yMax]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Start nets over each site on the pin-access layers. The touched nets are routed again anyway.
set rerouted_names [dict create]
foreach net [concat $touched_nets $new_nets] {
  dict set rerouted_names [$net getName] 1
}
set access_layers {M1 M2}
set halo [expr {round(0.1 * $dbu)}]
array set crossing {}
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [dict exists $rerouted_names [$net getName]]} {
    continue
  }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set layer [[[$shape getTechVia] getBottomLayer] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    if {$layer ni $access_layers || [$shape xMax] < $window_x0 || [$shape xMin] > $window_x1 \
        || [$shape yMax] < $window_y0 || [$shape yMin] > $window_y1} {
      continue
    }
    for {set r 0} {$r < [llength $rows]} {incr r} {
      set row [lindex $rows $r]
      if {[$shape yMax] < [lindex $row 0] || [$shape yMin] > [lindex $row 1]} {
        continue
      }
      lassign [row_sites $row [expr {[$shape xMin] - $halo}] [expr {[$shape xMax] + $halo}]] from to
      for {set i $from} {$i <= $to} {incr i} {
        lappend crossing($r,$i) [$net getName]
      }
    }
  }
}

# Pins of a cell's nets that stand already: start cells, partitions and new cells placed before
set placed [dict create]
proc anchors {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set owner [$other getInst]
      if {$owner eq $inst || ([dict exists $::is_new [$owner getName]] && ![dict exists $::placed [$owner getName]])} {
        continue
      }
      set box [$other getBBox]
      lappend points [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  return $points
}

# A start net that a new cell frees costs as much as 5 um of wire.
set crossing_cost 5.0
set freed [dict create]
set unplaced $new_insts
while {[llength $unplaced] > 0} {
  set inst ""
  set most -1
  foreach candidate $unplaced {
    set count [expr {[llength [anchors $candidate]] / 2}]
    if {$count > $most} {
      set most $count
      set inst $candidate
    }
  }
  set unplaced [lsearch -all -inline -not -exact $unplaced $inst]
  set points [anchors $inst]
  set target_x [lindex $site 0]
  set target_y [lindex $site 1]
  if {[llength $points] > 0} {
    set target_x 0
    set target_y 0
    foreach {x y} $points {
      set target_x [expr {$target_x + $x}]
      set target_y [expr {$target_y + $y}]
    }
    set target_x [expr {$target_x * 2 / [llength $points]}]
    set target_y [expr {$target_y * 2 / [llength $points]}]
  }

  set width [expr {int(ceil(double([[$inst getMaster] getWidth]) / $site_width))}]
  set height [[$inst getMaster] getHeight]
  set options {}
  for {set r 0} {$r < [llength $rows]} {incr r} {
    lassign [lindex $rows $r] y0 y1 origin first last
    set run 0
    for {set i $first} {$i < $last} {incr i} {
      set run [expr {[info exists free($r,$i)] ? $run + 1 : 0}]
      if {$run >= $width} {
        set left [expr {$i - $width + 1}]
        set x [expr {$origin + $left * $site_width + $width * $site_width / 2}]
        set gap [expr {double(abs($x - $target_x) + abs(($y0 + $y1) / 2 - $target_y)) / $dbu}]
        lappend options [list $gap $r $left]
      }
    }
  }
  if {[llength $options] == 0} {
    utl::error FLW 907 "ECO: no free sites for [$inst getName] in the window"
  }
  set best ""
  set best_cost 0
  foreach option [lsort -real -index 0 $options] {
    lassign $option gap r left
    if {$best ne "" && $gap >= $best_cost} {
      break
    }
    set nets [dict create]
    for {set i $left} {$i < $left + $width} {incr i} {
      if {[info exists crossing($r,$i)]} {
        foreach name $crossing($r,$i) {
          if {![dict exists $freed $name]} {
            dict set nets $name 1
          }
        }
      }
    }
    set cost [expr {$gap + $crossing_cost * [dict size $nets]}]
    if {$best eq "" || $cost < $best_cost} {
      set best [list $r $left [dict keys $nets]]
      set best_cost $cost
    }
  }
  lassign $best r left names
  lassign [lindex $rows $r] y0 y1 origin first last orient
  $inst setOrient $orient
  $inst setLocation [expr {$origin + $left * $site_width}] $y0
  $inst setPlacementStatus PLACED
  dict set placed [$inst getName] 1
  for {set i $left} {$i < $left + $width} {incr i} {
    unset free($r,$i)
  }
  foreach name $names {
    dict set freed $name 1
  }
}

set farthest 0
foreach inst $new_insts {
  set farthest [expr {max($farthest, [distance $inst $site])}]
}
utl::report "ECO: new cells placed up to [expr {double($farthest) / $dbu}] um from the block's centre"
utl::report "ECO: [dict size $freed] start nets cross new cells on [join $access_layers { or }] and are free to move"
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}

# CLOCK AND SCAN
# Each new register takes the clock leaf of the nearest register of the block that no clock gate
# drives, since the table registers of the block sit behind gates. The new registers join the chain
# that enters the error register, in order of their place along the row.
proc ungated {net} {
  for {set hop 0} {$hop < 64} {incr hop} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [expr {[llength [$net getBTerms]] > 0}]
    }
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      return 0
    }
    if {![string match BUF* [$master getName]] && ![string match INV* [$master getName]]} {
      return 0
    }
    set net [pin_net [$driver getInst] A]
  }
  return 0
}

set block_flops {}
foreach inst [$block getInsts] {
  if {[string match u_config.* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]] \
      && ![dict exists $is_new [$inst getName]] && [ungated [pin_net $inst CLK]]} {
    lappend block_flops $inst
  }
}
utl::report "ECO: [llength $block_flops] registers of the block on ungated clock leaves"
set new_flops {}
foreach inst $new_insts {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend new_flops $inst
  }
}
foreach flop $new_flops {
  set nearest ""
  foreach other $block_flops {
    set gap [distance $other [center [list $flop]]]
    if {$nearest eq "" || $gap < $nearest} {
      set nearest $gap
      set clock [pin_net $other CLK]
    }
  }
  [$flop findITerm CLK] connect $clock
  lappend touched_nets $clock
  [$flop findITerm SE] connect [pin_net $error_flop SE]
}
lappend touched_nets [pin_net $error_flop SE]

proc by_place {a b} {
  set box_a [$a getBBox]
  set box_b [$b getBBox]
  return [expr {[$box_a xMin] != [$box_b xMin] ? [$box_a xMin] - [$box_b xMin] : [$box_a yMin] - [$box_b yMin]}]
}
set scan_in [pin_net $error_flop SI]
lappend touched_nets $scan_in
[$error_flop findITerm SI] disconnect
foreach flop [lsort -command by_place $new_flops] {
  [$flop findITerm SI] connect $scan_in
  set scan_in [pin_net $flop QN]
}
[$error_flop findITerm SI] connect $scan_in
utl::report "ECO: [llength $new_flops] registers added to the chain ahead of [$error_flop getName]"

# ROUTING
# The router keeps what is left of the touched nets' wires and adds what their new pins need.
set rerouted {}
foreach net [concat $touched_nets $new_nets] {
  if {[lsearch -exact $rerouted $net] < 0} {
    lappend rerouted $net
  }
}
utl::report "ECO: [llength $rerouted] nets to route"
global_route -end_incremental
# Every other net of the start is held as special wiring, which the router neither moves nor
# reroutes, and is released after the route.
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && ![$net isSpecial] && [$net getWire] ne "NULL" \
      && [lsearch -exact $rerouted $net] < 0 && ![dict exists $freed [$net getName]]} {
    $net setSpecial
    lappend held $net
  }
}
utl::report "ECO: [llength $held] nets of the start held"
detailed_route -output_drc $out/eco_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
foreach net $held {
  $net clearSpecial
}

set violations 0
if {[file exists $out/eco_route_drc.rpt]} {
  set report [open $out/eco_route_drc.rpt]
  foreach line [split [read $report] "\n"] {
    if {[string match "*violation type*" $line]} {
      incr violations
    }
  }
  close $report
}
utl::report "ECO: $violations routing violations"

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# RESULTS
# The database, DEF, netlist and parasitics, with the start's constraints.
orfs_write_db $out/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $out/6_final.def
write_verilog $out/6_final.v -remove_cells [find_physical_only_masters]
file copy -force $start/6_final.sdc $out/6_final.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/6_final.spef
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $out/6_final.spef
}
report_slack after
foreach net $new_nets {
  if {[regexp {^eco_(rdata|error|event|event_clear|settle|down_before)_d} [$net getName]]} {
    foreach corner $::env(CORNERS) {
      report_checks -through [get_nets [$net getName]] -path_delay min_max -corner $corner -format end -digits 1
    }
  }
}

set figures [open $out/eco_figures.txt w]
puts $figures "cells added [llength $new_insts]"
puts $figures "nets added [llength $new_nets]"
puts $figures "nets routed [llength $rerouted]"
puts $figures "start nets free to move [dict size $freed]"
puts $figures "start nets held [llength $held]"
puts $figures "fillers removed $fillers_removed"
puts $figures "routing violations $violations"
close $figures
set free_nets [open $out/eco_free_nets.txt w]
puts $free_nets [join [lsort [dict keys $freed]] "\n"]
close $free_nets
set cells [open $out/eco_cells.txt w]
foreach inst $new_insts {
  set box [$inst getBBox]
  puts $cells [format "%-34s %-22s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
close $cells
if {$violations > 0} {
  utl::error FLW 906 "ECO: $violations routing violations left"
}
utl::report "ECO: done"
