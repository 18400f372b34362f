# CLOCK BALANCE
# axi_clk comes divided from the tile's clock unit with its rising edges on core_clk's at the pins,
# and the paths between the two clocks are timed as synchronous. The tree builder balances each clock
# alone, which left the AXI registers 200 ps ahead of the core's at the slow corner and cost hold
# buffers on every path between them. Clock buffers go in at the root of every clock that is early,
# one at a time, until its mean arrival at the slow corner is within half a buffer of the latest.
set balance_buffer BUFx4_ASAP7_75t_L
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc clock_means {corner} {
  set means [dict create]
  foreach clock [all_clocks] {
    dict set means [get_name $clock] [mean_clock_arrival [get_name $clock] $corner]
  }
  return $means
}

set means [clock_means slow]
set latest [expr "max([join [dict values $means] ,])"]
foreach clock [dict keys $means] {
  set port [get_ports -quiet $clock]
  if {$port == ""} {
    continue
  }
  set added 0
  set step 0.0
  while {$latest - [dict get $means $clock] > $step / 2} {
    set root [get_nets -of_objects $port]
    set load [lindex [get_pins -of_objects $root -filter "direction == input"] 0]
    set location [[sta::sta_to_db_inst [get_cells -of_objects $load]] getLocation]
    set before [dict get $means $clock]
    insert_buffer -buffer_cell $balance_buffer -net [get_full_name $root] \
      -location [lmap value $location {expr {double($value) / $dbu}}] \
      -buffer_name clock_balance_$clock -net_name clock_balance_$clock
    estimate_parasitics -placement
    set means [clock_means slow]
    set step [expr {[dict get $means $clock] - $before}]
    incr added
    if {$step <= 0 || $added > 40} {
      utl::error FLW 971 "Clock buffers at the root of $clock do not delay it ($added added)"
    }
  }
  set fast [clock_means fast]
  utl::report [format "Clock %s: %d buffers at its root; mean arrival %.1f ps slow (latest %.1f), %.1f ps fast (latest %.1f)" \
    $clock $added [dict get $means $clock] $latest [dict get $fast $clock] [expr "max([join [dict values $fast] ,])"]]
}
