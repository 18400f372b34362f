# TIMING VIEW OF ONE CORNER
# One corner is loaded per session: with several, every view gets the slow corner's clock to output.
# The constraints are a copy without set_driving_cell, whose cell would be counted into every arc of
# the model. Scan enable and test mode stay free, as in the flow, so that the view holds the arcs of
# both modes.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

set source [open $::env(FLOW_SDC_FILE)]
set lines [split [read $source] "\n"]
close $source
set copy_file $::env(RESULTS_DIR)/views.sdc
set copy [open $copy_file w]
foreach line $lines {
  if {![regexp {^\s*set_driving_cell\s} $line]} {
    puts $copy $line
  }
}
close $copy

# The port delays take their reference register from the extracted tree, and the loads that the
# constraints set are timed right only once the parasitics are read after them.
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $copy_file
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

# The model carries the tree's own latency; the source latency is the top's.
set_clock_latency -source 0 [all_clocks]
set design $::env(DESIGN_NAME)
set corner $::env(VIEW_CORNER)
write_timing_model -library_name ${design}_$corner $::env(RESULTS_DIR)/${design}_$corner.lib

# ABSTRACT
if {$::env(VIEW_ABSTRACT)} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$design.lef
}
