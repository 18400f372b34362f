# WIRE VALUES
# The flow's detailed placement reads the platform's values over the level's own, so the level's
# fitted values are read again for the reports below.
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# VIEWS
# The layout's database is passed on as DEF, for pictures and early sign-off.
write_def $::env(RESULTS_DIR)/3_place.def

# TIMING AT THE SLOW CORNER
set report $::env(REPORTS_DIR)/3_place_timing.rpt
set worst [worst_slack -max -corner slow]
utl::report "Setup at the slow corner: worst [format %.1f $worst] ps"

# Worst path of each interface, the allocation loop first, then the paths between registers.
set summary [open $::env(REPORTS_DIR)/3_place_interfaces.rpt w]
puts $summary "worst setup slack at the slow corner: [format %.1f $worst]"
set interfaces [list \
  "requests out" {} [get_ports -quiet -filter "direction == output" sa_*] \
  "grants in" [get_ports -quiet -filter "direction == input" sa_*] {} \
  "crossbar out" {} [get_ports -quiet xb_src_*] \
  "crossbar in" [get_ports -quiet xb_dst_*] {} \
  "link in" [get_ports -quiet -filter "direction == input" {rx_* tx_*}] {} \
  "link out" {} [get_ports -quiet -filter "direction == output" {rx_* tx_*}] \
  "configuration in" [get_ports -quiet cfg_*] {} \
  "counters out" {} [get_ports -quiet stat_*] \
  "feedthroughs" [get_ports -quiet ft_*] {} \
  "registers" [all_registers -clock_pins] [all_registers -data_pins]]
foreach {name from to} $interfaces {
  set arguments {}
  if {$from != {}} {
    lappend arguments -from $from
  }
  if {$to != {}} {
    lappend arguments -to $to
  }
  set paths [find_timing_paths -path_delay max -corner slow {*}$arguments]
  if {[llength $paths] == 0} {
    puts $summary [format "%-18s no path" $name]
    continue
  }
  set path [lindex $paths 0]
  puts $summary [format "%-18s %8.1f  %s -> %s" $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $summary

report_checks -path_delay max -corner slow -group_path_count 40 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 > $report
report_tns -max >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
