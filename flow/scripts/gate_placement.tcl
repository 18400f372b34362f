# REGISTER-FILE CLOCK GATES
# A gate that clocks register files stands at the mean of the clock pins that it drives, in the pin
# channel of its VC's macros, and the register that holds its enable stands beside it. The placer
# had put the enable registers by the request logic that feeds them, 12 to 18 um from their gates.
# Both are moved before the tree is built and legalized with the rest.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set gates 0
set enables 0

foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm GCLK] getNet]
  if {$clock_net == "NULL"} {
    continue
  }
  set macro_pins {}
  set other_pins 0
  foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macro_pins $iterm
    } else {
      incr other_pins
    }
  }
  if {[llength $macro_pins] == 0 || $other_pins > 0} {
    continue
  }

  set x 0
  set y 0
  foreach iterm $macro_pins {
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {$x / [llength $macro_pins]}]
  set y [expr {$y / [llength $macro_pins]}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr gates

  # The enable register drives the gate through an inverter when synthesis took its QN output.
  set chain {}
  set net [[$inst findITerm ENA] getNet]
  while {$net != "NULL" && [llength $chain] < 3} {
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      break
    }
    set cell [$driver getInst]
    lappend chain $cell
    if {[[$cell getMaster] isSequential]} {
      break
    }
    set inputs {}
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs [$iterm getNet]
      }
    }
    set net [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
  }
  if {[llength $chain] == 0 || ![[[lindex $chain end] getMaster] isSequential]} {
    continue
  }
  set offset 1
  foreach cell $chain {
    $cell setLocation $x [expr {$y + $offset * $row_height}]
    $cell setPlacementStatus PLACED
    incr offset
  }
  incr enables
}

utl::report "Register-file clock gates: $gates placed by their macros' clock pins, $enables enable registers beside them"
if {$gates > 0} {
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  check_placement -verbose
}
