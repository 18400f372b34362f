# START
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set start $::env(ECO_START)
set work $::env(ECO_WORK)
file mkdir $work

read_db $start/6_final.odb
read_sdc $start/6_final.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $start/6_final.spef
}
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SLACK BEFORE
set figures [open $work/slack_before.txt w]
foreach corner $::env(CORNERS) {
  puts $figures [format "%s setup %.1f hold %.1f" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
close $figures

# Start cells, for the count of cells added, removed and resized at the end
set cells [open $work/start_cells.txt w]
foreach inst [$block getInsts] {
  puts $cells "[$inst getName] [[$inst getMaster] getName]"
}
close $cells

# SPARES
# A spare is free while every data input is still on its cluster's tie net. Scan and clock pins of
# the spare flops are on the chain and the tree from the start.
set spares [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_r[0-9]+_c[0-9]+)_(.+)_[0-9]+$} [$inst getName] -> cluster function]} {
    dict lappend spares $function [list $inst ${cluster}_tie_lo]
  }
}

proc is_free {inst tie} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne $tie} {
      return 0
    }
  }
  return 1
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Mean place of the pins on a set of nets
proc pins_center {nets} {
  set x 0
  set y 0
  set count 0
  foreach net $nets {
    set boxes {}
    foreach iterm [$net getITerms] {
      lappend boxes [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
      lappend boxes [$bterm getBBox]
    }
    foreach box $boxes {
      lassign [center $box] px py
      incr x $px
      incr y $py
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 920 "ECO: no placed pin on [join [lmap net $nets {$net getName}] {, }]"
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc take_spare {function point} {
  if {![dict exists $::spares $function]} {
    utl::error FLW 921 "ECO: no spare of function $function"
  }
  set best ""
  set nearest 0
  foreach entry [dict get $::spares $function] {
    lassign $entry inst tie
    if {[dict exists $::taken [$inst getName]] || ![is_free $inst $tie]} {
      continue
    }
    lassign [center [$inst getBBox]] x y
    set gap [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$best eq "" || $gap < $nearest} {
      set best $inst
      set nearest $gap
    }
  }
  if {$best eq ""} {
    utl::error FLW 922 "ECO: no free spare of function $function"
  }
  dict set ::taken [$best getName] 1
  return [list $best [expr {double($nearest) / $::dbu}]]
}

# EDITS
# Every net that gains or loses a pin is routed again. The spares and their tie nets are
# dont_touch, which the database enforces on every connection, so the flag is lifted for the edit
# and set back.
set changed_nets [dict create]
set taken [dict create]
set labels [dict create]
set edits {}

proc changed {net} {
  if {$net ne "NULL"} {
    dict set ::changed_nets [$net getName] $net
  }
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 923 "ECO: no net $name"
  }
  return $net
}

proc find_inst {name} {
  if {[dict exists $::labels $name]} {
    return [dict get $::labels $name]
  }
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 924 "ECO: no instance $name"
  }
  return $inst
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 925 "ECO: [$inst getName] has no pin $pin"
  }
  return $iterm
}

proc attach {iterm net} {
  set old [$iterm getNet]
  set objects [list [$iterm getInst]]
  foreach other [list $old $net] {
    if {$other ne "NULL"} {
      lappend objects $other
    }
  }
  set kept [lmap object $objects {$object isDoNotTouch}]
  foreach object $objects {
    $object setDoNotTouch 0
  }
  if {$old ne "NULL"} {
    changed $old
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    $iterm connect $net
    changed $net
  }
  foreach object $objects flag $kept {
    $object setDoNotTouch $flag
  }
}

proc signal_pin {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {($direction eq "input" && [$iterm isInputSignal]) || ($direction eq "output" && [$iterm isOutputSignal])} {
      lappend found $iterm
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 926 "ECO: [[$inst getMaster] getName] has [llength $found] ${direction}s, not one"
  }
  return [lindex $found 0]
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    utl::error FLW 927 "ECO: net $name exists already"
  }
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  changed $net
  return $net
}

proc record {verb inst detail} {
  lassign [center [$inst getBBox]] x y
  lappend ::edits [format "%-8s %-32s %-22s %8.3f %8.3f  %s" $verb [$inst getName] \
    [[$inst getMaster] getName] [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}] $detail]
}

# net NAME
proc edit_net {name} {
  new_net $name
}

# gate LABEL FUNCTION PIN=NET ...
proc edit_gate {label function args} {
  set nets {}
  foreach pair $args {
    lassign [split $pair =] pin name
    lappend nets [find_net $name]
  }
  lassign [take_spare $function [pins_center $nets]] inst gap
  dict set ::labels $label $inst
  foreach pair $args {
    lassign [split $pair =] pin name
    attach [find_iterm $inst $pin] [find_net $name]
  }
  record gate $inst "$label, [format %.1f $gap] um from its pins"
}

# insert NEW_NET FUNCTION NET: the spare is driven by NET and drives NET's loads on NEW_NET
proc edit_insert {name function net_name} {
  set net [find_net $net_name]
  lassign [take_spare $function [pins_center [list $net]]] inst gap
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set ports {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend ports $bterm
    }
  }
  set moved [new_net $name]
  foreach iterm $loads {
    attach $iterm $moved
  }
  foreach bterm $ports {
    $bterm disconnect
    $bterm connect $moved
  }
  attach [signal_pin $inst input] $net
  attach [signal_pin $inst output] $moved
  record insert $inst "on $net_name, [expr {[llength $loads] + [llength $ports]}] loads moved to $name,\
 [format %.1f $gap] um from its pins"
}

# connect INST PIN NET
proc edit_connect {inst_name pin net_name} {
  set inst [find_inst $inst_name]
  attach [find_iterm $inst $pin] [find_net $net_name]
  record connect $inst "$pin to $net_name"
}

# cut INST PIN
proc edit_cut {inst_name pin} {
  set inst [find_inst $inst_name]
  attach [find_iterm $inst $pin] NULL
  record cut $inst $pin
}

# swap INST CELL: another cell in the same place
proc edit_swap {inst_name master_name} {
  set inst [find_inst $inst_name]
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 928 "ECO: no cell $master_name"
  }
  set old [[$inst getMaster] getName]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {![$inst swapMaster $master]} {
    utl::error FLW 929 "ECO: $inst_name can't take $master_name"
  }
  $inst setDoNotTouch $kept
  record swap $inst "was $old"
}

# cell NAME CELL X Y ORIENT: a new instance at a place in microns, with the DEF's orientation (N, S,
# FN or FS), where the fill gives way
proc edit_cell {name master_name x y orient} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 928 "ECO: no cell $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  $inst setOrient [string map {FN MY FS MX N R0 S R180} $orient]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  set box [$inst getBBox]
  set fill {}
  foreach other [$::block getInsts] {
    set other_box [$other getBBox]
    if {$other ne $inst && [[$other getMaster] getType] eq "CORE_SPACER" \
        && [$other_box xMax] > [$box xMin] && [$other_box xMin] < [$box xMax] \
        && [$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]} {
      lappend fill [$other getName]
      odb::dbInst_destroy $other
    }
  }
  record cell $inst "new, fill removed: [join $fill {, }]"
}

# PATCH
set patch [open $::env(ECO_PATCH)]
set number 0
foreach line [split [read $patch] "\n"] {
  incr number
  set words [regexp -all -inline {\S+} [regsub {#.*} $line {}]]
  if {[llength $words] == 0} {
    continue
  }
  set verb [lindex $words 0]
  if {[info commands edit_$verb] eq ""} {
    utl::error FLW 930 "ECO: line $number of the patch: unknown edit $verb"
  }
  if {[catch {edit_$verb {*}[lrange $words 1 end]} message]} {
    utl::error FLW 931 "ECO: line $number of the patch: $message"
  }
}
close $patch

# PATCHED DESIGN
# The changed nets lose their wires and are routed again in a session of their own.
foreach net [dict values $changed_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
write_def $work/patched.def
write_db $work/patched.odb

set list [open $work/changed_nets.txt w]
foreach name [lsort [dict keys $changed_nets]] {
  puts $list $name
}
close $list
set log [open $work/edits.txt w]
puts $log [join $edits "\n"]
close $log
foreach edit $edits {
  utl::report "ECO: $edit"
}
utl::report "ECO: [llength $edits] edits, [dict size $changed_nets] nets to route"
utl::report "ECO: patch done"
