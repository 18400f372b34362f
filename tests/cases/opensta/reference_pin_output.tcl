# An output delay given against a register's clock pin, whose early and late clock arrival differ
# by the derates. A setup check takes the capturing clock at its early arrival and a hold check at
# its late one, as the router does. OpenSTA takes the reference pin at the data path's own side,
# late for setup and early for hold, so both checks gain the spread.
set folder [file dirname [info script]]
read_liberty $::env(LIB_NLDM)/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
read_liberty $::env(LIB_NLDM)/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
read_verilog $folder/reference_pin_output.v
link_design reference_pin_output
read_sdc $folder/reference_pin_output.sdc

report_checks -to [get_ports out] -format full_clock_expanded
report_checks -path_delay min -to [get_ports out] -format full_clock_expanded

set reference [get_pins reference/CLK]
set early [get_property $reference arrival_min_rise]
set late [get_property $reference arrival_max_rise]
set path [find_timing_paths -path_delay max -to [get_ports out]]
set setup [sta::time_sta_ui [$path data_required_time]]
set path [find_timing_paths -path_delay min -to [get_ports out]]
set hold [sta::time_sta_ui [$path data_required_time]]
puts [format "clock at reference/CLK: early %.3f ps, late %.3f ps" $early $late]
puts [format "setup required %.3f ps, with the early clock %.3f ps" $setup [expr {1000 + $early - 500}]]
puts [format "hold required %.3f ps, with the late clock %.3f ps" $hold $late]
if {$late - $early > 1 && abs($setup - (1000 + $late - 500)) < 0.01 && abs($hold - $early) < 0.01} {
  puts "SHOWN: the reference pin is taken late for setup and early for hold"
  exit 0
}
puts "NOT SHOWN: the reference pin is taken at the capturing side's arrival"
exit 1
