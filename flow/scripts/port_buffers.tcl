# PORT BUFFERS
# Global placement buffers the ports, but leaves a feedthrough, a net between two ports with no cell
# on it, and the scan outputs meet their chains only later. Each such port gets a buffer beside its
# pin, of the kind that global placement chose for the others.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set port_buffer ""
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] == "INPUT" && $net != "NULL" && [llength [$net getITerms]] == 1} {
    set master [[[lindex [$net getITerms] 0] getInst] getMaster]
    if {[$master getType] == "CORE" && [string match BUF* [$master getName]]} {
      set port_buffer [$master getName]
      break
    }
  }
}
if {$port_buffer == ""} {
  utl::error FLW 951 "No buffered input port to take the port buffer from"
}

set unbuffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] != "OUTPUT" || $net == "NULL" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver == "NULL"} {
    foreach source [$net getBTerms] {
      if {[$source getIoType] == "INPUT"} {
        lappend unbuffered $source
      }
    }
  } elseif {[string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lappend unbuffered $bterm
}

# A feedthrough's input buffer drives the wire across the partition, about 90 um and 25 fF, which
# takes the buffer four times as strong as a port's.
set through_buffer [regsub {x2_} $port_buffer {x4f_}]
if {[[ord::get_db] findMaster $through_buffer] == "NULL"} {
  utl::error FLW 952 "No cell $through_buffer for the feedthroughs"
}

foreach bterm $unbuffered {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set location [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] \
    [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
  set port [get_ports [$bterm getName]]
  if {[$bterm getIoType] == "INPUT"} {
    insert_buffer -buffer_cell $through_buffer -net [get_nets [[$bterm getNet] getName]] -location $location \
      -buffer_name port_buffer
  } else {
    insert_buffer -buffer_cell $port_buffer -load_pins $port -location $location \
      -buffer_name port_buffer
  }
}
utl::report "Port buffers added: [llength $unbuffered]"

# BESIDE THE PINS
# Each port's buffer stands beside its pin. Timing-driven placement pulled the link outputs' buffers
# 80 um inward to their registers, and repair later moved two feedthrough inputs' buffers 30 um away,
# and the partition's timing view then gave those pins the 8 to 24 fF of the wire behind them. The
# buffers of the ports that PORT_BUFFERS_HELD names are legalized where they stand and held there
# (FIRM), so that repair may size them but not move them.
set core [$block getCoreArea]
set moved 0
set ::held_port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND} || $net == "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]] || [$inst isFixed]} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 - [$master getHeight] / 2}]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y))}]
  $inst setLocation $x $y
  if {[info exists ::env(PORT_BUFFERS_HELD)]} {
    foreach pattern $::env(PORT_BUFFERS_HELD) {
      if {[string match $pattern [$bterm getName]]} {
        lappend ::held_port_buffers $inst
      }
    }
  }
  incr moved
}
utl::report "Port buffers beside their pins: $moved"
if {[llength $::held_port_buffers] > 0} {
  detailed_placement
  foreach inst $::held_port_buffers {
    $inst setPlacementStatus FIRM
  }
  utl::report "Port buffers held beside their pins: [llength $::held_port_buffers]"
}
