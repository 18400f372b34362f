# CONGESTION
# The router writes one marker for each congested tile, so an empty report means no overflow. The
# first route and the last incremental one, after repair and power recovery, are both counted.
set counts {}
foreach name [list [file tail $::global_route_congestion_report] congestion_post_recover_power.rpt] {
  set markers 0
  set path [file join $::env(REPORTS_DIR) $name]
  if {[file exists $path]} {
    set report [open $path]
    foreach line [split [read $report] "\n"] {
      if {[string match "*violation type*" $line]} {
        incr markers
      }
    }
    close $report
  }
  lappend counts $markers
}
utl::report "Congested tiles after global routing: [lindex $counts 0] first, [lindex $counts 1] last"

source [file join [file dirname [info script]] stage_report.tcl]
stage_report 5_1_grt
set summary [open $::env(REPORTS_DIR)/5_1_grt_figures.rpt a]
puts $summary "congested tiles [lindex $counts 0] after the first route, [lindex $counts 1] after repair"
close $summary
