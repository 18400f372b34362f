# WIRE VALUES
# The flow's detailed placement reads the platform's values over the level's own, so the level's
# fitted values are read again for the reports below.
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# VIEWS
# The layout's database is passed on as DEF, for pictures and early sign-off.
write_def $::env(RESULTS_DIR)/3_place.def

# TIMING AT THE SLOW CORNER
set worst [worst_slack -max -corner slow]
utl::report "Setup at the slow corner: worst [format %.1f $worst] ps, total [format %.1f [total_negative_slack -max -corner slow]] ps"

# Worst path of each interface: the allocation loop first, then the crossbar, the weight bus,
# AXI4-Lite and the links. The partitions are timed by their views, so a path through a copy's pin
# starts or ends at the copy.
set copies [get_cells -filter "ref_name == $::env(PDN_PARTITIONS)" *]
set local_registers [get_cells -quiet -filter "is_sequential == true" u_local.*]

proc copy_pins {copies patterns direction} {
  set pins {}
  foreach copy $copies {
    foreach pattern $patterns {
      foreach pin [get_pins -quiet -filter "direction == $direction" [get_full_name $copy]/$pattern] {
        lappend pins $pin
      }
    }
  }
  return $pins
}
set requests [copy_pins $copies {sa_*} output]
set grants [copy_pins $copies {sa_grant* sa_dst_*} input]

set interfaces [list \
  "loop, copy to copy" [list -through $requests -to $grants] \
  "loop, local to copy" [list -from $local_registers -to $grants] \
  "loop, copy to local" [list -through $requests -to $local_registers] \
  "loop, copy to spine" [list -through $requests] \
  "crossbar from copies" [list -through [copy_pins $copies {xb_src_*} output]] \
  "crossbar to copies" [list -to [copy_pins $copies {xb_dst_*} input]] \
  "bus into stage 1" [list -through [copy_pins $copies {ft_inner_out*} output]] \
  "bus from stage 2" [list -through [copy_pins $copies {ft_inner_in*} input]] \
  "bus in" [list -from [get_ports wbus_in*]] \
  "bus out" [list -to [get_ports wbus_out*]] \
  "AXI in" [list -from [get_ports s_axi_*]] \
  "AXI out" [list -to [get_ports s_axi_*]] \
  "links in" [list -from [get_ports -filter "direction == input" {north_* east_* south_* west_* local_*}]] \
  "links out" [list -to [get_ports -filter "direction == output" {north_* east_* south_* west_* local_*}]] \
  "registers" [list -from [all_registers -clock_pins] -to [all_registers -data_pins]]]

set summary [open $::env(REPORTS_DIR)/3_place_interfaces.rpt w]
puts $summary "worst setup slack at the slow corner: [format %.1f $worst]"
foreach {name arguments} $interfaces {
  set paths [find_timing_paths -path_delay max -corner slow {*}$arguments]
  if {[llength $paths] == 0} {
    puts $summary [format "%-22s no path" $name]
    continue
  }
  set path [lindex $paths 0]
  puts $summary [format "%-22s %8.1f  %s -> %s" $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $summary

set report $::env(REPORTS_DIR)/3_place_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 40 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 > $report
report_tns -max >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
