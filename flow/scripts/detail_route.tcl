# HOLD ON EXTRACTED WIRES
# The grants reach the register files' read enables with less than 240 ps at the slow corner and at
# least 60 ps at the fast one. On global routes the repair could not find both, and after routing
# three enables missed hold by 6 ps with 64 ps of setup to spare. The last hold misses are mended
# here on extracted wires, and only the nets that the repair touched are routed again. The repair
# keeps at least the setup margin of the repairs before it, since it is the last step that edits
# the layout.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route.spef
}
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ROUTED_HOLD_SLACK_MARGIN) -setup_margin $::env(ROUTED_SETUP_SLACK_MARGIN)
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1

# ROUTING VIOLATIONS
set violations 0
set report_file $::env(REPORTS_DIR)/5_route_drc.rpt
if {[file exists $report_file]} {
  set report [open $report_file]
  foreach line [split [read $report] "\n"] {
    if {[string match "*violation type*" $line]} {
      incr violations
    }
  }
  close $report
}
utl::report "Routing violations after detailed routing: $violations"
set summary [open $::env(REPORTS_DIR)/5_route_figures.rpt w]
puts $summary "routing violations $violations"
close $summary
