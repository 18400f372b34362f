# PARASITICS AT EACH CORNER
# The flow reads the extracted file once for all corners; read for each, the fast corner's hold
# agrees with sign-off.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

source [file join [file dirname [info script]] stage_report.tcl]
stage_report 6_final
