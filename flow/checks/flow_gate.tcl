source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(GATE_DATABASE)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {rule text} {
  incr ::failures
  puts "FAIL $rule: $text"
}

# Names of the first few objects of a list, for a message
proc some {names} {
  set text [join [lrange $names 0 4] ", "]
  if {[llength $names] > 5} {
    append text " and [expr {[llength $names] - 5}] more"
  }
  return $text
}

# CONSTRAINTS
# The mode's own files are read again with their messages caught. Any warning fails, since a
# get_ports or get_pins that matches nothing is only a warning to the timer.
foreach sdc $::env(GATE_SDC) {
  utl::redirectStringBegin
  set status [catch {read_sdc $sdc} message]
  set text [utl::redirectStringEnd]
  puts -nonewline $text
  if {$status} {
    fail constraints "$sdc does not read: $message"
  }
  foreach line [split $text "\n"] {
    if {[regexp {^\[(WARNING|ERROR) STA-} $line]} {
      fail constraints "$sdc: $line"
    }
  }
}

# Bad inputs of the check's own tests are applied here, after the constraints are bound.
if {[info exists ::env(GATE_EDIT)] && $::env(GATE_EDIT) != ""} {
  source $::env(GATE_EDIT)
}

# ENDPOINTS
utl::redirectStringBegin
check_setup -unconstrained_endpoints -verbose
set text [utl::redirectStringEnd]
if {[regexp {There (?:are|is) ([0-9]+) unconstrained endpoint} $text -> count]} {
  set endpoints {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> name]} {
      lappend endpoints $name
    }
  }
  fail endpoints "$count unconstrained: [some $endpoints]"
}

# MACROS
# Placed and fixed, inside the core, apart from each other, with the lower left corner on the
# site grid and each signal pin on a track of its layer.
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_x [lindex [$row getOrigin] 0]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] == 0} {
  fail macros "no macro in the design"
}

foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIXED LOCKED FIRM}} {
    fail macros "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail macros "$name lies outside the core"
  }
  if {([$box xMin] - $row_x) % $site_width != 0} {
    fail macros "$name at x [expr {double([$box xMin]) / $dbu}] um is off the site grid"
  }

  set off_track {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    set grid [$block findTrackGrid $layer]
    set pin [$iterm getBBox]
    if {[$layer getDirection] == "HORIZONTAL"} {
      set tracks [$grid getGridY]
      set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
    } else {
      set tracks [$grid getGridX]
      set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
    }
    if {[lsearch -exact -integer -sorted $tracks $centre] < 0} {
      lappend off_track [$mterm getName]
    }
  }
  if {[llength $off_track] > 0} {
    fail macros "$name has [llength $off_track] pins off the tracks: [some $off_track]"
  }
}

foreach first $macros {
  foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail macros "[$first getName] overlaps [$second getName]"
    }
  }
}

# SUPPLIES
# Every supply pin of every instance is on a net of its kind. Cells are not yet on their rows after
# global placement, so the grid itself is checked with the fixed instances alone.
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] != $kind} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open] > 0} {
  fail supplies "[llength $open] supply pins not on a supply net: [some $open]"
}

set supplies 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  incr supplies
  if {[llength [$net getSWires]] == 0} {
    fail supplies "[$net getName] has no grid"
    continue
  }
  if {[llength [$net getBTerms]] == 0} {
    fail supplies "[$net getName] has no pin"
  }
  if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
    fail supplies "[$net getName] grid is not connected: $message"
  }
}
if {$supplies < 2} {
  fail supplies "$supplies supply nets, expected power and ground"
}

# PLACED VIEW
# DEF for early sign-off and the floorplan check, which read no database of the layout tool.
if {[info exists ::env(GATE_DEF)] && $::env(GATE_DEF) != ""} {
  file mkdir [file dirname $::env(GATE_DEF)]
  write_def $::env(GATE_DEF)
}

if {$failures > 0} {
  puts "FLOW GATE FAIL: $failures problems in [file tail $::env(GATE_DATABASE)]"
  exit 1
}
puts "FLOW GATE PASS: [llength $macros] macros, $supplies supply nets"
