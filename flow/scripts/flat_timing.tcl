# DESIGN
# Both levels' netlists, linked as one design under the top's constraints
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)
read_sdc $::env(FLAT_SDC)

# PARASITICS
# The top's file holds its own nets, and the partition's file is read once for each copy.
set copies {}
foreach cell [get_cells -filter "ref_name == $::env(FLAT_PARTITION)" *] {
  lappend copies [get_full_name $cell]
}
set copies [lsort $copies]
read_spef $::env(FLAT_TOP_SPEF)
foreach copy $copies {
  read_spef -path $copy $::env(FLAT_PARTITION_SPEF)
}

# Leaf pins of a net, of one direction or of both
proc leaf_pins {net {direction ""}} {
  set pins {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {![get_property $pin is_hierarchical] && ($direction == "" || [get_property $pin direction] == $direction)} {
      lappend pins $pin
    }
  }
  return $pins
}

# Drivers left without parasitics may only be ties, whose nets hold a constant, and those of nets
# that nothing reads.
set unannotated_file [file join [file dirname $::env(FLAT_REPORT)] unannotated.txt]
report_parasitic_annotation -report_unannotated > $unannotated_file
set channel [open $unannotated_file]
set unannotated_loads {}
foreach line [split [read $channel] "\n"] {
  set name [string trim $line]
  if {$name == "" || [string match Found* $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver == ""} {
    set driver [get_ports -quiet $name]
  }
  if {[get_pins -quiet $name] != "" \
      && [get_pins -quiet -filter "direction == input" -of_objects [get_cells -of_objects $driver]] == ""} {
    continue
  }
  foreach net [get_nets -quiet -of_objects $driver] {
    if {[llength [leaf_pins $net]] > 1 - [llength [get_ports -quiet $name]]} {
      lappend unannotated_loads $name
    }
  }
}
close $channel

# BUDGETS
# From the partition's SDC: the cycle less the setup uncertainty, and the delays that it leaves
# outside on the request and grant pins.
set budget_file [open $::env(FLAT_PARTITION_SDC)]
set budget_text [read $budget_file]
close $budget_file

proc sdc_number {text pattern what} {
  foreach line [split $text "\n"] {
    if {[regexp $pattern $line -> value]} {
      return $value
    }
  }
  puts "FAIL budgets: no $what in $::env(FLAT_PARTITION_SDC)"
  exit 1
}
set period [sdc_number $budget_text {create_clock\s.*-period\s+([0-9.]+)} "clock period"]
set uncertainty [sdc_number $budget_text {set_clock_uncertainty\s+-setup\s+([0-9.]+)} "setup uncertainty"]
set request_delay [sdc_number $budget_text {set_output_delay\s.*-max\s+([0-9.]+)\s.*\msa_\*} "request delay"]
set grant_delay [sdc_number $budget_text {set_input_delay\s.*-max\s+([0-9.]+)\s.*\msa_grant} "grant delay"]
set cycle [expr {$period - $uncertainty}]
set request_budget [expr {$cycle - $request_delay}]
set grant_budget [expr {$cycle - $grant_delay}]

# The loop keeps 75 ps for the skew between its registers and the derate on the two partitions'
# unshared trees. The spine has the rest.
set kept 75.0

# LOOP PINS
# Requests and output states leave each copy on its sa_ outputs. The down flags go to the ports and
# not to the allocator, so they are left out.
proc copy_pins {copy patterns direction} {
  set pins {}
  foreach pattern $patterns {
    lappend pins {*}[get_pins -quiet -filter "direction == $direction" $copy/$pattern]
  }
  return $pins
}
set requests [dict create]
set grants [dict create]
foreach copy $copies {
  set pins {}
  foreach pin [copy_pins $copy {sa_*} output] {
    if {![string match *sa_out_down* [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  dict set requests $copy $pins
  dict set grants $copy [copy_pins $copy {sa_grant* sa_dst_*} input]
}

# The allocator is what lies in the fan-out of the requests and the fan-in of the grants.
set request_pins [concat {*}[dict values $requests]]
set grant_pins [concat {*}[dict values $grants]]
set fanin [dict create]
foreach cell [get_fanin -to $grant_pins -only_cells] {
  dict set fanin [get_full_name $cell] 1
}
set allocator {}
foreach cell [get_fanout -from $request_pins -only_cells] {
  set name [get_full_name $cell]
  if {$name != "" && [dict exists $fanin $name] && [string first / $name] < 0} {
    lappend allocator $cell
  }
}
set allocator_outputs [get_pins -of_objects $allocator -filter "direction == output"]

# The local port is the part of the top that owns the top's buffer macros.
set local ""
foreach cell [get_cells -filter "is_memory == true" *] {
  set local [lindex [split [get_full_name $cell] .] 0]
}
if {$local == "" || [llength $allocator] == 0} {
  puts "FAIL loop: local port ('$local') or allocator ([llength $allocator] cells) not found"
  exit 1
}
set local_registers [get_cells -filter "is_sequential == true" $local.*]
set local_ends [get_cells -filter "is_sequential == true || is_memory == true" $local.*]
set spine_ends {}
foreach cell [get_cells -filter "is_sequential == true" *] {
  if {[string first $local. [get_full_name $cell]] != 0} {
    lappend spine_ends $cell
  }
}

proc owner {pin_name copies local} {
  foreach copy $copies {
    if {[string first $copy/ $pin_name] == 0} {
      return $copy
    }
  }
  if {[string first $local. $pin_name] == 0} {
    return $local
  }
  return spine
}

# LOOP PATHS
# For each pair of ports, the worst path to every endpoint that the source's requests reach through
# the allocator and the destination's grants, read back from the timer's JSON report.
set path_folder [file join [file dirname $::env(FLAT_REPORT)] loop_paths]
file mkdir $path_folder

# Reads the points, clock arrivals, slack and required time of each path in a JSON report of
# report_checks, one field a line as the timer writes it. Times come out in ps.
proc read_checks {file_name} {
  set checks {}
  set section ""
  set channel [open $file_name]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^  "(\w+)": \[$} $line -> section]} {
      dict set check $section {}
    } elseif {[regexp {^  \],?$} $line]} {
      set section ""
    } elseif {[regexp {^\{$} $line]} {
      set check [dict create]
    } elseif {[regexp {^\},?$} $line]} {
      lappend checks $check
    } elseif {[regexp {^      "pin": "(.*)",?$} $line -> pin]} {
      set point [list $pin]
    } elseif {[regexp {^      "arrival": ([-0-9.eE+]+),?$} $line -> arrival]} {
      lappend point [expr {$arrival * 1e12}]
      dict lappend check $section $point
    } elseif {[regexp {^  "(slack|required_time)": ([-0-9.eE+]+),?$} $line -> key value]} {
      dict set check $key [expr {$value * 1e12}]
    }
  }
  close $channel
  return $checks
}

# The timer reports at most this many paths from one search.
set most_paths 1000
set records [dict create]
set clock_arrivals [dict create]
set overflows {}
foreach source [concat $copies [list $local]] {
  foreach destination [concat $copies [list $local spine]] {
    if {$source == $local} {
      set search [list -from $local_registers]
    } else {
      set search [list -through [dict get $requests $source]]
    }
    if {$destination == $local} {
      lappend search -through $allocator_outputs -to $local_ends
    } elseif {$destination == "spine"} {
      lappend search -through $allocator_outputs -to $spine_ends
    } else {
      lappend search -through [dict get $grants $destination]
    }
    set file_name [file join $path_folder [file tail $source]-[file tail $destination].json]
    report_checks -path_delay max {*}$search -group_path_count $most_paths -endpoint_path_count 1 \
      -format json > $file_name
    set checks [read_checks $file_name]
    if {[llength $checks] >= $most_paths} {
      lappend overflows "$source $destination"
    }

    set paths {}
    foreach check $checks {
      set pins {}
      set times {}
      foreach point [dict get $check source_path] {
        lappend pins [lindex $point 0]
        lappend times [lindex $point 1]
      }
      dict lappend clock_arrivals [owner [lindex $pins 0] $copies $local] \
        [lindex [dict get $check source_clock_path] end 1]
      dict lappend clock_arrivals [owner [lindex $pins end] $copies $local] \
        [lindex [dict get $check target_clock_path] end 1]
      lappend paths [dict create pins $pins times $times \
        slack [dict get $check slack] required [dict get $check required_time]]
    }
    dict set records "$source $destination" $paths
  }
}

# CLOCK ARRIVALS
# Budgets count from the mean clock arrival at each part's registers, here those of the loop.
set arrivals [dict create]
foreach part [concat $copies [list $local spine]] {
  set values [expr {[dict exists $clock_arrivals $part] ? [dict get $clock_arrivals $part] : {0.0}}]
  dict set arrivals $part [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# SHARES
# The edge of a copy is crossed between the last pin on one side and the first on the other, and the
# wire across it is counted on the partition's side.
set report [open $::env(FLAT_REPORT) w]
proc say {line} {
  puts $::report $line
}
proc shown {value} {
  return [expr {$value == "" ? "-" : [format %.1f $value]}]
}
say [format "Budgets from %s: cycle %.0f ps, requests %.0f ps, grants %.0f ps, kept %.0f ps" \
  [file tail $::env(FLAT_PARTITION_SDC)] $cycle $request_budget $grant_budget $kept]
say [format "Allocator: %d cells; local port %s" [llength $allocator] $local]
say [format "Mean clock arrivals: %s" [join [lmap {part value} $arrivals {format "%s %.1f" $part $value}] ", "]]
say ""
say [format "%-14s %-14s %6s %8s %8s %8s %8s  %s" source destination paths slack request spine grant verdict]

set failures [llength $overflows]
set failing_paths {}
dict for {pair paths} $records {
  lassign $pair source destination
  set row [dict create paths 0 slack "" request "" spine "" grant "" misses 0]
  foreach path $paths {
    set pins [dict get $path pins]
    set times [dict get $path times]
    set slack [dict get $path slack]
    set finish [expr {[lindex $times end] + $cycle + [dict get $arrivals $destination] - [dict get $path required]}]

    # Leaving the source copy and entering the destination copy
    set start [dict get $arrivals $source]
    set leave $start
    set outside 0
    set request_used ""
    if {$source != $local} {
      for {set outside 0} {$outside < [llength $pins]} {incr outside} {
        if {[owner [lindex $pins $outside] $copies $local] != $source} {
          set leave [lindex $times $outside]
          break
        }
      }
      set request_used [expr {$leave - $start}]
    }
    set enter $finish
    set grant_used ""
    if {$destination in $copies} {
      for {set i [expr {$outside + 1}]} {$i < [llength $pins]} {incr i} {
        if {[owner [lindex $pins $i] $copies $local] == $destination} {
          set enter [lindex $times [expr {$i - 1}]]
          break
        }
      }
      set grant_used [expr {$finish - $enter}]
    }
    set spine_used [expr {$enter - $leave}]
    set spine_budget [expr {$cycle - $kept - ($request_used == "" ? 0 : $request_budget) \
      - ($grant_used == "" ? 0 : $grant_budget)}]

    set misses {}
    if {$slack < 0} {
      lappend misses slack
    }
    if {$request_used != "" && $request_used > $request_budget} {
      lappend misses request
    }
    if {$grant_used != "" && $grant_used > $grant_budget} {
      lappend misses grant
    }
    if {$spine_used > $spine_budget} {
      lappend misses spine
    }

    dict incr row paths
    foreach {key value larger} [list slack $slack 0 request $request_used 1 spine $spine_used 1 grant $grant_used 1] {
      set old [dict get $row $key]
      if {$value != "" && ($old == "" || ($larger ? $value > $old : $value < $old))} {
        dict set row $key $value
      }
    }
    if {[llength $misses] > 0} {
      dict incr row misses
      lappend failing_paths [list $slack $source $destination $misses [lindex $pins 0] [lindex $pins end] \
        [shown $request_used] [shown $spine_used] [shown $grant_used]]
    }
  }

  # The spine's own registers count only where some path reaches them.
  if {[dict get $row paths] == 0} {
    if {$destination != "spine"} {
      say [format "%-14s %-14s %6d  no path" $source $destination 0]
      incr failures
    }
    continue
  }
  set verdict [expr {[dict get $row misses] ? "MISS ([dict get $row misses] paths)" : "meets"}]
  incr failures [dict get $row misses]
  say [format "%-14s %-14s %6d %8.1f %8s %8s %8s  %s" $source $destination [dict get $row paths] \
    [dict get $row slack] [shown [dict get $row request]] [shown [dict get $row spine]] \
    [shown [dict get $row grant]] $verdict]
}

# PIN BUDGETS
# Every request and grant pin of each copy against its budget, whatever path sets its time: the
# latest arrival at a load of a request outside the copy, and for a grant the time from the top's
# driver to the earliest required time at a load inside the copy.
say ""
say [format "%-14s %6s %8s %6s %8s  %s" copy requests latest grants latest verdict]
foreach copy $copies {
  set latest_request ""
  set latest_grant ""
  set misses 0
  set mean [dict get $arrivals $copy]
  foreach pin [dict get $requests $copy] {
    foreach load [leaf_pins [get_nets -of_objects $pin] input] {
      set used [expr {[get_property $load arrival_max] - $mean}]
      if {$latest_request == "" || $used > $latest_request} {
        set latest_request $used
      }
      if {$used > $request_budget} {
        incr misses
      }
    }
  }
  foreach pin [dict get $grants $copy] {
    set outside [get_nets -of_objects $pin]
    set driver [leaf_pins $outside output]
    set inside [get_nets -quiet [get_full_name $pin]]
    if {$driver == "" || $inside == ""} {
      say "$copy: no driver or inner net for [get_full_name $pin]"
      incr misses
      continue
    }
    set start [get_property $driver arrival_max]
    foreach load [leaf_pins $inside input] {
      set required [get_property $load required_max]
      if {$required == "INF"} {
        continue
      }
      set used [expr {$cycle + $mean - $required + [get_property $load arrival_max] - $start}]
      if {$latest_grant == "" || $used > $latest_grant} {
        set latest_grant $used
      }
      if {$used > $grant_budget} {
        incr misses
      }
    }
  }
  incr failures $misses
  say [format "%-14s %6d %8s %6d %8s  %s" $copy [llength [dict get $requests $copy]] [shown $latest_request] \
    [llength [dict get $grants $copy]] [shown $latest_grant] [expr {$misses ? "MISS ($misses pins)" : "meets"}]]
}

# FAILING PATHS
if {[llength $unannotated_loads] > 0} {
  say "FAIL parasitics: [llength $unannotated_loads] driven nets have none, such as [lrange $unannotated_loads 0 4]"
  incr failures [llength $unannotated_loads]
}
foreach pair $overflows {
  say "FAIL $pair: more than $most_paths endpoints, not all read"
}
if {[llength $failing_paths] > 0} {
  say ""
  say "Worst failing paths (slack, source, destination, budgets missed, start, end, request, spine, grant):"
  foreach failing [lrange [lsort -real -index 0 $failing_paths] 0 19] {
    say "  [format %.1f [lindex $failing 0]] [lrange $failing 1 end]"
  }
}
say ""
say [expr {$failures ? "FLAT LOOP TIMING FAIL: $failures paths miss" : "FLAT LOOP TIMING PASS"}]
close $report
exit [expr {$failures ? 1 : 0}]
