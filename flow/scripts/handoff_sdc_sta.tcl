# ROUTED LEVEL AT ONE CORNER
foreach lib $::env(SDC_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SDC_NETLIST)
link_design $::env(SDC_DESIGN)

# The delivered file is read alone, as the tile reads it. A warning while it is read means that a
# command or an object was dropped, so the session stops and leaves no table.
with_output_to_variable messages {read_sdc $::env(SDC_READ)}
if {[regexp -line {^(Warning|Error).*$} $messages line]} {
  puts $messages
  puts "read_sdc reported '$line'"
  exit 1
}
read_spef $::env(SDC_SPEF)

# PORTS WITHOUT DELAYS
with_output_to_variable warnings {check_setup -no_input_delay -no_output_delay}
set missing [dict create input 0 output 0]
foreach line [split $warnings "\n"] {
  if {[regexp {There (?:is|are) (\d+) (input|output) ports? missing set_(?:input|output)_delay} $line -> count kind]} {
    dict set missing $kind $count
  } elseif {[regexp {^Warning} $line]} {
    puts $line
  } elseif {[string trim $line] ne ""} {
    puts "check_setup reported '$line', which this script does not read"
    exit 1
  }
}

# ENDPOINT SLACKS
set table [open $::env(SDC_TABLE).part w]
puts $table "# [current_design] $::env(SDC_RUN)"
dict for {kind count} $missing {
  puts $table [join [list missing $kind $count] "\t"]
}
foreach pin [sta::endpoints] {
  puts $table [join [list slack [get_full_name $pin] [get_property $pin slack_max] [get_property $pin slack_min]] "\t"]
}
close $table
file rename -force $::env(SDC_TABLE).part $::env(SDC_TABLE)
exit 0
