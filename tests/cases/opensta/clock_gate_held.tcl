# An ASAP7 clock gate held open by its test pin, as in shift. Its conditional CLK to GCLK arcs
# carry the falling edge alone, and OpenSTA turns off the unconditional arc, which carries the
# rising edge too, while the condition of one of them holds.
set folder [file dirname [info script]]
read_liberty $::env(LIB_NLDM)/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
read_verilog $folder/clock_gate_held.v
link_design clock_gate_held
read_sdc $folder/clock_gate_held.sdc

report_edges -from [get_pins gate/CLK] -to [get_pins gate/GCLK]
set held [get_property [get_pins capture/D] slack_max]
report_checks -to [get_pins capture/D]

unset_case_analysis [get_ports test]
set free [get_property [get_pins capture/D] slack_max]
report_checks -to [get_pins capture/D]

puts "setup slack at capture/D: $held with test held at 1, $free with test free"
if {$held > 1e30 && $free < 1e30} {
  puts "SHOWN: the gate held open passes no rising edge, and capture/D is untimed"
  exit 0
}
puts "NOT SHOWN: OpenSTA times capture/D with the gate held open"
exit 1
