# CLOCK BALANCE
# axi_clk comes divided from the tile's clock unit with its rising edges on core_clk's at the pins,
# and the paths between the two clocks are timed as synchronous. The tree builder balances each clock
# alone, which left the AXI registers 200 ps ahead of the core's at the slow corner and cost hold
# buffers on every path between them. Clock buffers go in at the root of every clock that is early,
# one at a time, as long as each brings its mean arrival at the slow corner nearer the latest.
set balance_buffer BUFx4_ASAP7_75t_L

# A buffer that leaves the miss no smaller is taken out again: its input net takes its loads back.
proc undo_balance_buffer {cell} {
  set inst [sta::sta_to_db_inst $cell]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] != $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  estimate_parasitics -placement
}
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
  while {$latest - [dict get $means $clock] > 0} {
    set root [get_nets -of_objects $port]
    set load [lindex [get_pins -of_objects $root -filter "direction == input"] 0]
    set location [[sta::sta_to_db_inst [get_cells -of_objects $load]] getLocation]
    set before [expr {$latest - [dict get $means $clock]}]
    insert_buffer -buffer_cell $balance_buffer -net [get_full_name $root] \
      -location [lmap value $location {expr {double($value) / $dbu}}] \
      -buffer_name clock_balance_$clock -net_name clock_balance_$clock
    estimate_parasitics -placement
    set means [clock_means slow]
    if {abs($latest - [dict get $means $clock]) >= $before} {
      undo_balance_buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $port] \
        -filter "direction == input"]]
      set means [clock_means slow]
      break
    }
    incr added
    if {$added > 40} {
      utl::error FLW 971 "Clock buffers at the root of $clock do not delay it ($added added)"
    }
  }
  set fast [clock_means fast]
  utl::report [format "Clock %s: %d buffers at its root; mean arrival %.1f ps slow (latest %.1f), %.1f ps fast (latest %.1f)" \
    $clock $added [dict get $means $clock] $latest [dict get $fast $clock] [expr "max([join [dict values $fast] ,])"]]
}

# HARDENED BLOCKS
# A block's registers sit its view's clock tree path behind its clock pin. The tree builder reached
# the copies' pins so early that their registers came 27 ps before the top's mean at the slow corner,
# which the budgets of every boundary path then paid for. Clock buffers go in front of each early
# block's clock pin as long as each brings its registers' mean arrival nearer the top's, or the
# block is well early (below). Each buffer is the one of BLOCK_BALANCE_BUFFERS that brings it
# nearest: with the partition's faster tree the copies came 11 to 15 ps early, and the LVT buffer
# alone overshot by more.
proc view_tree_latency {master} {
  foreach file $::env(SLOW_LIB_FILES) {
    if {![string match [$master getName]* [file tail $file]]} {
      continue
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    set paths {}
    set pattern {timing_type\s*:\s*KIND_clock_tree_path\s*;\s*cell_rise\([^)]*\)\s*\{\s*values\s*\(\s*"([-0-9.eE+]+)}
    foreach kind {min max} {
      if {[regexp [string map [list KIND $kind] $pattern] $text -> value]} {
        lappend paths $value
      }
    }
    if {[llength $paths] == 2} {
      return [expr {([lindex $paths 0] + [lindex $paths 1]) / 2}]
    }
  }
  return ""
}

proc pin_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  utl::error FLW 972 "No arrival of core_clk at [get_full_name $pin]"
}

set block_balance_buffers $::env(BLOCK_BALANCE_BUFFERS)
set top_mean [mean_clock_arrival core_clk slow]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set latency [view_tree_latency $master]
  set clock_pin [get_pins -quiet [$inst getName]/core_clk]
  if {$latency == "" || $clock_pin == ""} {
    continue
  }
  set added 0
  while {$top_mean - ([pin_arrival $clock_pin slow] + $latency) > 0} {
    set before [expr {$top_mean - [pin_arrival $clock_pin slow] - $latency}]
    set box [[sta::sta_to_db_pin $clock_pin] getBBox]
    set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    set best ""
    set best_miss ""
    foreach cell $block_balance_buffers {
      insert_buffer -buffer_cell $cell -load_pins $clock_pin -location $location \
        -buffer_name clock_balance_[$inst getName] -net_name clock_balance_[$inst getName]
      estimate_parasitics -placement
      set miss [expr {abs($top_mean - [pin_arrival $clock_pin slow] - $latency)}]
      undo_balance_buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $clock_pin] \
        -filter "direction == output"]]
      if {$best_miss == "" || $miss < $best_miss} {
        set best $cell
        set best_miss $miss
      }
    }
    # A copy that is early by more than BLOCK_BALANCE_EARLY takes the buffer even when that leaves it
    # as far late, up to BLOCK_BALANCE_LATE. Its inputs pay for what it is early, and the tightest of
    # them, the weight bus's outer inputs, missed their 640 ps by 1.1 ps in flat timing with the
    # north copy 9.2 ps early (t33), while its outputs had 9 ps and more to spare.
    set early_limit $::env(BLOCK_BALANCE_EARLY)
    set late_limit $::env(BLOCK_BALANCE_LATE)
    if {$best == "" || !($best_miss < $before || ($before > $early_limit && $best_miss <= $late_limit))} {
      break
    }
    insert_buffer -buffer_cell $best -load_pins $clock_pin -location $location \
      -buffer_name clock_balance_[$inst getName] -net_name clock_balance_[$inst getName]
    estimate_parasitics -placement
    incr added
    if {$added > 10} {
      utl::error FLW 973 "Clock buffers in front of [$inst getName] do not delay it ($added added)"
    }
  }
  utl::report [format "Block %s: %d buffers at its clock pin; registers at %.1f ps against the top's %.1f ps (slow)" \
    [$inst getName] $added [expr {[pin_arrival $clock_pin slow] + $latency}] $top_mean]
}
