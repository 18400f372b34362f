# PORT REGISTERS
# The allocator's request outputs have 140 ps from their registers' clock to the pins. Timing-driven
# placement had left their registers 40 um inward, by the logic that computes their next state, and
# the wire then took more than the output buffer. The register that drives an output port of
# PORT_REGISTERS_HELD, directly or through buffers and inverters, is placed beside the pin with those
# cells and held there (FIRM) before global placement, which then draws its logic to it. Its other
# loads are left to repair, which buffers them apart from the pin.
set block [ord::get_db_block]
set core [$block getCoreArea]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Repair leaves held cells as they are, so a held register of the kind of PORT_REGISTER_CELL takes
# that cell, the fastest of its kind, here.
set fast_register [[ord::get_db] findMaster $::env(PORT_REGISTER_CELL)]
if {$fast_register == "NULL"} {
  utl::error FLW 963 "No cell $::env(PORT_REGISTER_CELL) for the port registers"
}
set kind [regsub {x[0-9]+_.*$} $::env(PORT_REGISTER_CELL) {}]

set held {}
set sized 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] != "OUTPUT" || [$bterm getNet] == "NULL"} {
    continue
  }
  set wanted 0
  foreach pattern $::env(PORT_REGISTERS_HELD) {
    if {[string match $pattern [$bterm getName]]} {
      set wanted 1
    }
  }
  if {!$wanted} {
    continue
  }

  # Back from the pin through buffers and inverters to the register
  set chain {}
  set net [$bterm getNet]
  set register "NULL"
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver [driver_of $net]
    if {$driver == "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      set register $inst
      break
    }
    set input [$inst findITerm A]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || $input == "NULL" || [$input getNet] == "NULL"} {
      break
    }
    lappend chain $inst
    set net [$input getNet]
  }
  if {$register == "NULL"} {
    utl::warn FLW 961 "[$bterm getName] is not driven by a register through buffers and inverters"
    continue
  }

  if {[regsub {x[0-9]+_.*$} [[$register getMaster] getName] {}] == $kind
      && [$register getMaster] != $fast_register} {
    $register swapMaster $fast_register
    incr sized
  }

  set box [[lindex [$bterm getBPins] 0] getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  foreach inst [concat $chain [list $register]] {
    set master [$inst getMaster]
    set place_x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x - [$master getWidth] / 2))}]
    set place_y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y - [$master getHeight] / 2))}]
    $inst setLocation $place_x $place_y
    $inst setPlacementStatus PLACED
    lappend held $inst
  }
}

if {[llength $held] == 0} {
  utl::error FLW 962 "No register found for the ports of PORT_REGISTERS_HELD"
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus FIRM
}
utl::report "Port registers and their cells held beside the pins: [llength $held], registers sized: $sized"
