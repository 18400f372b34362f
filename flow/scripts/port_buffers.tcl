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

foreach bterm $unbuffered {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set location [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] \
    [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
  set port [get_ports [$bterm getName]]
  if {[$bterm getIoType] == "INPUT"} {
    insert_buffer -buffer_cell $port_buffer -net [get_nets [[$bterm getNet] getName]] -location $location \
      -buffer_name port_buffer
  } else {
    insert_buffer -buffer_cell $port_buffer -load_pins $port -location $location \
      -buffer_name port_buffer
  }
}
utl::report "Port buffers added: [llength $unbuffered]"
