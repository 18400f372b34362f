# Figures of a stage for the table of runs, then its worst paths, limits and clock tree in detail.
# Fill, decap and tap cells are not counted as cells; taps count towards utilization.
proc stage_report {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

  set cells 0
  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[string match TAPCELL* $name]} {
      set tap_area [expr {$tap_area + $area}]
    } elseif {![string match FILLER* $name] && ![string match DECAP* $name]} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
      if {[string match *_SL $name]} {
        incr slvt
      }
    }
  }

  set lines {}
  foreach corner {slow fast} {
    lappend lines [format "%-6s setup WNS %8.1f ps  TNS %10.1f ps   hold WNS %8.1f ps  TNS %10.1f ps" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  lappend lines [format "cells %d (SLVT %.1f%%), cell area %.1f um2, macros %.1f um2, utilization %.1f%%" \
    $cells [expr {100.0 * $slvt / $cells}] $cell_area $macro_area \
    [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]

  set summary [open $::env(REPORTS_DIR)/${stage}_figures.rpt w]
  foreach line $lines {
    utl::report "$stage: $line"
    puts $summary $line
  }
  close $summary

  set detail $::env(REPORTS_DIR)/${stage}_timing.rpt
  report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 1 > $detail
  report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 1 >> $detail
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $detail
  foreach corner {slow fast} {
    report_clock_skew -corner $corner -digits 1 >> $detail
    report_clock_latency -corner $corner -digits 1 >> $detail
  }
}
