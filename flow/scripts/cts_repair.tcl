# CONSTRAINTS ON THE TREE
# Port delays count from the registers' mean clock arrival, which exists only now. Scan enable and
# test mode are left free, so that the shift paths between the chained flops get hold repair too.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
if {[info exists ::env(REPAIR_GUARD_SDC)]} {
  source $::env(REPAIR_GUARD_SDC)
}
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]

# MACRO CLOCK ARRIVAL
# The register files are sinks of the register tree. Detached before the tree and hung on its leaves
# after it, they came 23 to 33 ps after the registers' mean, as sinks within 5 ps of it.
set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macro_masters [$master getName]
    }
  }
}
set report [open $::env(REPORTS_DIR)/4_cts_macro_clocks.rpt w]
foreach master $macro_masters {
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $master"]] {
    if {[get_property $pin direction] != "input" || ![sta::is_clock $pin]} {
      continue
    }
    foreach corner $::env(CORNERS) {
      foreach clock [all_clocks] {
        set name [get_name $clock]
        with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
        if {[regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
          puts $report [format "%-6s %-70s %6.1f ps from the mean" $corner [get_full_name $pin] \
            [expr {($early + $late) / 2 - [mean_clock_arrival $name $corner]}]]
        }
      }
    }
  }
}
close $report

source [file join [file dirname [info script]] gate_balance.tcl]

# CLOCK BALANCE
# With more than one clock, the earlier trees are delayed to the latest, and the port delays then
# take their reference registers again.
if {[llength [all_clocks]] > 1} {
  source [file join [file dirname [info script]] clock_balance.tcl]
  source $::env(FLOW_SDC_FILE)
  if {[info exists ::env(REPAIR_GUARD_SDC)]} {
    source $::env(REPAIR_GUARD_SDC)
  }
  unset_case_analysis [get_ports {scan_en test_mode}]
  set_propagated_clock [all_clocks]
}

# TIMING REPAIR
repair_timing_helper
# At the top, the cells that repair added join the fences that they serve.
if {[llength [[ord::get_db_block] getRegions]] > 0} {
  source [file join [file dirname [info script]] top_fences.tcl]
  join_fences
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source [file join [file dirname [info script]] stage_report.tcl]
stage_report 4_cts
