# Run as: gatesyn tools/synth.tcl, with the variables that tools/flow.mk exports

set top $::env(DESIGN_NAME)
set netlist $::env(SYNTH_NETLIST)
set reports $::env(SYNTH_REPORTS)
file mkdir [file dirname $netlist] $reports

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# Slow corner, every Vt of the cells first and the macros last, since the first file sets the time unit.
foreach lib $::env(SYNTH_CELL_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

# Scan-less flops and small drives stay out: the flow swaps every flop for its scan twin.
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H}
set_port_buffer BUFx2_ASAP7_75t_L

# SOURCES
set blackboxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend blackboxes -blackbox $module
}
read_rtl -top $top {*}$blackboxes $::env(SYNTH_SOURCES)

# REGISTERS
# Every register of the text keeps its own cell with its own polarity, so that scan and the
# sign-off checks that pair registers by name see the design as written.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# CONSTRAINTS
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SDC_FILE)

synthesize -effort $::env(SYNTH_EFFORT) -stages $::env(SYNTH_STAGES)

write_netlist $netlist
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_estimate -path_count 20 > $reports/synth_estimate.txt
report_checks -path_count 10 > $reports/synth_paths.txt
write_register_record $reports/synth_registers.tsv
