# ROUTED LEVEL
# The slow corner alone: setup is judged there.
foreach lib $::env(SLACK_LIBS) {
  read_liberty $lib
}
read_db $::env(SLACK_DB)
read_sdc $::env(SLACK_SDC)
set_propagated_clock [all_clocks]
source $::env(SLACK_RC)
if {$::env(SLACK_CLOCK_LAYER) != ""} {
  set_wire_rc -clock -layer $::env(SLACK_CLOCK_LAYER)
}
set block [ord::get_db_block]

set report [open $::env(SLACK_REPORT) w]
proc say {line} {
  puts $::report $line
  puts $line
}
proc give_up {line} {
  say "FAIL $line"
  say "ENDPOINT SLACKS FAIL"
  close $::report
  exit 1
}

# GLOBAL ROUTE OF THE FINAL NETLIST
# Nets with drawn wires are kept as they are by the router, so wires and guides go first.
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
  $net clearGuides
}
set_routing_layers -signal $::env(SLACK_SIGNAL_LAYERS)
set_routing_layers -clock $::env(SLACK_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SLACK_SIGNAL_LAYERS) 0.25
foreach {layer share} $::env(SLACK_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $share
}
pin_access
global_route -congestion_iterations 30

# Worst setup slack by endpoint
proc endpoint_slacks {} {
  set slacks [dict create]
  foreach end [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1] {
    set pin [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
      dict set slacks $pin $slack
    }
  }
  return $slacks
}

# ALLOCATION LOOP
# At the top, the copies' requests (their sa_ outputs but the down flags) reach the allocator, whose
# grants enter the copies on sa_grant and sa_dst. A pair is a source, a copy or the local port, and a
# destination, a copy, the local port or the spine's own registers: 5 by 6. Each pair is held to the
# worst slack of its paths, as flat timing holds it on the flat design.
set copies [lsort [lmap cell [get_cells -quiet -filter "ref_name == rtr_port" *] {get_full_name $cell}]]
set loop_searches [dict create]
if {[llength $copies] > 0} {
  set local ""
  foreach cell [get_cells -filter "is_memory == true" *] {
    set local [lindex [split [get_full_name $cell] .] 0]
  }
  if {$local == ""} {
    give_up "loop: no local port found"
  }

  set requests [dict create]
  set grants [dict create]
  foreach copy $copies {
    dict set requests $copy [lsearch -all -inline -not -glob \
      [lmap pin [get_pins -filter "direction == output" $copy/sa_*] {get_full_name $pin}] *sa_out_down*]
    dict set grants $copy [lmap pin [concat [get_pins -quiet -filter "direction == input" $copy/sa_grant*] \
      [get_pins -quiet -filter "direction == input" $copy/sa_dst_*]] {get_full_name $pin}]
    if {[dict get $requests $copy] == {} || [dict get $grants $copy] == {}} {
      give_up "loop: $copy has no request or no grant pins"
    }
  }

  # The allocator is what lies between the requests and the grants; the copies themselves pass
  # their feedthroughs and stay out.
  set fanin [dict create]
  foreach cell [get_fanin -to [get_pins [concat {*}[dict values $grants]]] -only_cells] {
    dict set fanin [get_full_name $cell] 1
  }
  set allocator {}
  foreach cell [get_fanout -from [get_pins [concat {*}[dict values $requests]]] -only_cells] {
    set name [get_full_name $cell]
    if {[dict exists $fanin $name] && $name ni $copies} {
      lappend allocator $cell
    }
  }
  if {[llength $allocator] == 0} {
    give_up "loop: no allocator between the requests and the grants"
  }
  set allocator_outputs [get_pins -of_objects $allocator -filter "direction == output"]
  set local_registers [get_cells -filter "is_sequential == true" $local.*]
  set local_ends [get_cells -filter "is_sequential == true || is_memory == true" $local.*]
  set spine_ends {}
  foreach cell [get_cells -filter "is_sequential == true" *] {
    if {[string first $local. [get_full_name $cell]] != 0} {
      lappend spine_ends $cell
    }
  }

  foreach source [concat $copies [list $local]] {
    foreach destination [concat $copies [list $local spine]] {
      if {$source == $local} {
        set search [list -from $local_registers]
      } else {
        set search [list -through [get_pins [dict get $requests $source]]]
      }
      if {$destination == $local} {
        lappend search -through $allocator_outputs -to $local_ends
      } elseif {$destination == "spine"} {
        lappend search -through $allocator_outputs -to $spine_ends
      } else {
        lappend search -through [get_pins [dict get $grants $destination]]
      }
      dict set loop_searches "$source $destination" $search
    }
  }
}

proc loop_slacks {} {
  set slacks [dict create]
  dict for {pair search} $::loop_searches {
    set ends [find_timing_paths -path_delay max {*}$search -group_path_count 1 -endpoint_path_count 1]
    set worst ""
    foreach end $ends {
      set slack [get_property $end slack]
      if {$worst == "" || $slack < $worst} {
        set worst $slack
      }
    }
    dict set slacks $pair $worst
  }
  return $slacks
}

# EXTRACTED
# A net that the file lacks would keep no parasitics; only drivers of nets that reach nothing may.
if {![file exists $::env(SLACK_SPEF)]} {
  give_up "input: $::env(SLACK_SPEF) is missing"
}
read_spef $::env(SLACK_SPEF)
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare {}
foreach line [lrange [split $annotation "\n"] 1 end] {
  set name [string trim $line]
  if {$name == ""} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver == ""} {
    set driver [get_ports -quiet $name]
  }
  foreach net [get_nets -quiet -of_objects $driver] {
    if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      lappend bare $name
    }
  }
}
if {[llength $bare] > 0} {
  give_up "parasitics: [llength $bare] driven nets have none in $::env(SLACK_SPEF), such as [lrange $bare 0 2]"
}
set extracted [endpoint_slacks]
set extracted_loop [loop_slacks]

# ESTIMATED
estimate_parasitics -global_routing
set estimated [endpoint_slacks]
set estimated_loop [loop_slacks]

# COMPARISON
# The difference is the estimate's slack less the extracted one: above 0 the estimate is optimistic.
set partition_ports {}
if {[llength $copies] == 0} {
  foreach port [get_ports -quiet -filter "direction == output" *] {
    lappend partition_ports [get_full_name $port]
  }
}
# Endpoints whose extracted slack is under this are those that the repair after global route must
# not leave short, so their worst optimistic difference is its margin.
set near 50.0
set close {}
set all {}
set boundary {}
set unmatched {}
set differences {}
set table [open $::env(SLACK_TABLE) w]
puts $table "endpoint estimated_ps extracted_ps difference_ps partition_pin"
dict for {pin slack} $estimated {
  if {![dict exists $extracted $pin]} {
    lappend unmatched $pin
    continue
  }
  set difference [expr {$slack - [dict get $extracted $pin]}]
  set on_boundary [expr {[lindex [split $pin /] 0] in $copies || $pin in $partition_ports}]
  lappend all $difference
  lappend differences [list $pin $difference]
  if {[dict get $extracted $pin] < $near} {
    lappend close $difference
  }
  if {$on_boundary} {
    lappend boundary $difference
  }
  puts $table [format "%s %.2f %.2f %+.2f %d" $pin $slack [dict get $extracted $pin] $difference $on_boundary]
}
close $table
dict for {pin slack} $extracted {
  if {![dict exists $estimated $pin]} {
    lappend unmatched $pin
  }
}

set loop {}
set loop_rows {}
set loop_problems {}
dict for {pair slack} $estimated_loop {
  set other [dict get $extracted_loop $pair]
  if {$slack == "" && $other == ""} {
    lappend loop_rows [format "  %-28s %10s %10s %10s" $pair - - "no path"]
  } elseif {$slack == "" || $other == ""} {
    lappend loop_problems "$pair has paths with one set of parasitics only"
  } else {
    lappend loop [expr {$slack - $other}]
    lappend loop_rows [format "  %-28s %10.1f %10.1f %+10.1f" $pair $slack $other [expr {$slack - $other}]]
  }
}

proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  set middle [expr {$count / 2}]
  if {$count % 2} {
    return [lindex $sorted $middle]
  }
  return [expr {([lindex $sorted [expr {$middle - 1}]] + [lindex $sorted $middle]) / 2.0}]
}

say "Endpoint setup slacks of $::env(SLACK_DB) at the slow corner"
say "Global route estimate with $::env(SLACK_RC)[expr {$::env(SLACK_CLOCK_LAYER) != "" ? \
  ", clock wires by set_wire_rc -clock -layer $::env(SLACK_CLOCK_LAYER)" : ""}]"
say "against the extraction $::env(SLACK_SPEF)"
say "Difference: estimated less extracted slack in ps, above 0 where the estimate is optimistic."
say ""
say "The median of each set is held within 3 ps."
say ""
say [format "%-22s %8s %10s %16s %10s %10s" set endpoints median "worst optimistic" p10 p90]
set limit 3.0
set failures {}
set sets [list "every endpoint" $all]
lappend sets [expr {[llength $copies] ? "pins of the copies" : "output ports"}] $boundary
if {[llength $copies]} {
  lappend sets "loop pairs" $loop
}
lappend sets [format "extracted under %.0f ps" $near] $close
set margin 0.0
foreach {name values} $sets {
  if {[llength $values] == 0 && [string match "extracted under*" $name]} {
    say [format "%-22s %8d  none, so the repair after global route needs no margin of its own" $name 0]
    continue
  }
  if {[llength $values] == 0} {
    lappend failures "$name: none compared"
    continue
  }
  set sorted [lsort -real $values]
  set count [llength $sorted]
  set middle [median $values]
  set worst [lindex $sorted end]
  say [format "%-22s %8d %+10.1f %+16.1f %+10.1f %+10.1f%s" $name $count $middle $worst \
    [lindex $sorted [expr {int(0.1 * ($count - 1))}]] [lindex $sorted [expr {int(0.9 * ($count - 1))}]] \
    [expr {abs($middle) > $limit && ![string match "extracted under*" $name] ? "  beyond 3 ps" : ""}]]
  if {abs($middle) > $limit && ![string match "extracted under*" $name]} {
    lappend failures [format "median: %s %+.1f ps, beyond %.0f ps" $name $middle $limit]
  }
  if {[string match "extracted under*" $name]} {
    set margin [expr {max(0.0, $worst)}]
  }
}

say ""
say "Most optimistic endpoints (ps)"
foreach entry [lrange [lsort -real -decreasing -index 1 $differences] 0 4] {
  say [format "  %+8.1f  %s" [lindex $entry 1] [lindex $entry 0]]
}

if {[llength $loop_rows]} {
  say ""
  say "Allocation loop, worst slack of each pair (ps)"
  say [format "  %-28s %10s %10s %10s" pair estimated extracted difference]
  foreach line $loop_rows {
    say $line
  }
}
if {[llength $unmatched]} {
  lappend failures "endpoints: [llength $unmatched] are timed with one set of parasitics only, such as\
    [lrange $unmatched 0 2]"
}
foreach problem $loop_problems {
  lappend failures "loop: $problem"
}

say ""
say [format "Setup margin for the repair after global route: %.1f ps (worst optimistic difference under %.0f ps)" \
  $margin $near]
foreach failure $failures {
  say "FAIL $failure"
}
say [expr {[llength $failures] ? "ENDPOINT SLACKS FAIL" : "ENDPOINT SLACKS PASS"}]
close $report
exit [expr {[llength $failures] ? 1 : 0}]
