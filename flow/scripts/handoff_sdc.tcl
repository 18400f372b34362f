# ROUTED LEVEL AT ONE CORNER
foreach lib $::env(SDC_LIBS) {
  read_liberty $lib
}
read_db $::env(SDC_DB)
set design [[ord::get_db_block] getName]

# The project's constraints take each port delay's reference register from the extracted tree at
# this corner, so the parasitics and the tree flag come before them, and the clocks are propagated
# as in the flow. A delivered SDC is read alone, as the tile's timer reads it. Loads are timed right
# only once the parasitics are read again after the constraints.
set writing [expr {$::env(SDC_WRITE) ne ""}]
read_spef $::env(SDC_SPEF)
if {$writing} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_READ)
if {$writing} {
  set_propagated_clock [all_clocks]
}
read_spef $::env(SDC_SPEF)

# PORTS WITHOUT DELAYS
# A finding that is not read here stops the session, so that no count is taken for zero. The
# timer's own messages, such as the one on axi_clk, which has no path from core_clk at this level,
# pass through to the log.
with_output_to_variable warnings {check_setup -no_input_delay -no_output_delay}
set missing [dict create input 0 output 0]
foreach line [split $warnings "\n"] {
  if {[regexp {There (?:is|are) (\d+) (input|output) ports? missing set_(?:input|output)_delay} $line -> count kind]} {
    dict set missing $kind $count
  } elseif {[regexp {^\[(WARNING|INFO) } $line]} {
    puts $line
  } elseif {[string trim $line] ne ""} {
    puts "check_setup reported '$line', which this script does not read"
    exit 1
  }
}

# ENDPOINT SLACKS
# The table takes its name only when it is whole, so that a broken session leaves none behind.
set table [open $::env(SDC_TABLE).part w]
puts $table "# $design $::env(SDC_RUN)"
dict for {kind count} $missing {
  puts $table [join [list missing $kind $count] "\t"]
}
foreach pin [sta::endpoints] {
  puts $table [join [list slack [get_full_name $pin] [get_property $pin slack_max] [get_property $pin slack_min]] "\t"]
}
close $table
file rename -force $::env(SDC_TABLE).part $::env(SDC_TABLE)

# CLOCK GATES HELD OPEN
# OpenSTA turns off a cell's unconditional arc while the condition of another arc between the same
# pins holds, and the ASAP7 clock gates' conditional CLK to GCLK arcs carry the falling edge alone.
# A gate with ENA or SE held at 1 then passes no rising edge in OpenSTA, and the registers behind it
# go untimed. The written file therefore holds the port's constant on its other loads, and turns off
# the gate's check on that pin, as the constant did.
proc held_gate_pins {} {
  set held {}
  foreach gate [get_cells -filter is_clock_gate *] {
    foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
      if {![get_property $pin is_clock] && [sta::pin_sim_logic_value $pin] eq "1"} {
        lappend held $pin
      }
    }
  }
  return $held
}

proc driving_port {pin} {
  while {true} {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      return [get_full_name [get_ports -of_objects $net]]
    }
    set cell [get_property $driver instance]
    if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
      puts "[get_full_name $pin] is held through [get_full_name $cell], which this script does not follow"
      exit 1
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
}

proc loads {net} {
  set found {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_property $pin instance]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      lappend found {*}[loads [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
    } else {
      lappend found $pin
    }
  }
  return $found
}

# PLAIN SDC
if {$writing} {
  foreach name [lsort -unique [lmap pin [held_gate_pins] {driving_port $pin}]] {
    set port [get_ports $name]
    set holds [lmap pin [loads [get_nets -of_objects $port]] {list $pin [sta::pin_sim_logic_value $pin]}]
    unset_case_analysis $port
    set gates 0
    foreach hold $holds {
      lassign $hold pin value
      set cell [get_property $pin instance]
      if {[get_property $cell is_clock_gate]} {
        set clock [get_pins -of_objects $cell -filter "is_clock"]
        set_disable_timing -from [get_property $clock name] -to [get_property $pin name] $cell
        incr gates
      } else {
        set_case_analysis $value $pin
      }
    }
    puts "$name: held at [expr {[llength $holds] - $gates}] other loads, check on $gates clock gate pins off"
  }
  foreach pin [held_gate_pins] {
    puts "[get_full_name $pin] is still held at 1"
    exit 1
  }

  write_sdc -digits 6 $::env(SDC_WRITE).part
  file rename -force $::env(SDC_WRITE).part $::env(SDC_WRITE)
}
