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

# PLAIN SDC
if {$writing} {
  write_sdc -digits 6 $::env(SDC_WRITE).part
  file rename -force $::env(SDC_WRITE).part $::env(SDC_WRITE)
}
