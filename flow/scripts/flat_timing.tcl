# LIBRARIES AND NETLISTS
# The SS libraries time setup and hold, the FF libraries hold.
set corners {slow fast}
define_corners {*}$corners
foreach lib $::env(FLAT_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FLAT_FAST_LIBS) {
  read_liberty -corner fast $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}

# REPORT
set folder [file dirname $::env(FLAT_REPORT)]
set report [open $::env(FLAT_REPORT) w]
proc say {line} {
  puts $::report $line
}
proc give_up {line} {
  say $line
  close $::report
  puts $line
  exit 1
}
proc shown {value} {
  return [expr {$value == "" ? "-" : [format %.1f $value]}]
}

# PARTITION BUDGETS
# The partition's constraints are applied to its own netlist and written back, so that each port's
# delays stand on lines of their own, whatever patterns the file uses.
link_design $::env(FLAT_PARTITION)
if {[catch {read_sdc $::env(FLAT_PARTITION_SDC)} message]} {
  give_up "FAIL budgets: $::env(FLAT_PARTITION_SDC) does not apply: $message"
}
set budget_file [file join $folder budgets.sdc]
write_sdc $budget_file

set directions [dict create]
foreach port [get_ports *] {
  dict set directions [get_full_name $port] [get_property $port direction]
}

set period ""
set uncertainty ""
set clock ""
set clock_ports {}
set delays [dict create]
set channel [open $budget_file]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^create_clock -name (\S+) -period ([0-9.]+) .*\[get_ports \{(.*)\}\]} $line -> name value port]} {
    set clock $name
    set period $value
    lappend clock_ports $port
  } elseif {[regexp {^set_clock_uncertainty -setup ([0-9.]+) } $line -> value]} {
    set uncertainty $value
  } elseif {[regexp {^set_(input|output)_delay ([-0-9.]+) (.*)\[get_ports \{(.*)\}\]$} $line -> kind value options port]
            && [string first " -min" " $options"] < 0} {
    set old [expr {[dict exists $delays $port $kind] ? [dict get $delays $port $kind] : $value}]
    dict set delays $port $kind [expr {max($old, $value)}]
  }
}
close $channel
if {$period == "" || $uncertainty == ""} {
  give_up "FAIL budgets: no clock period or setup uncertainty in $::env(FLAT_PARTITION_SDC)"
}
set cycle [expr {$period - $uncertainty}]

# Pin classes of the partition. Every port outside the clocks must fall in one and have a delay of
# its own direction.
set classes {
  link   {rx_* tx_*}
  xb_src {xb_src_*}
  xb_dst {xb_dst_*}
  cfg    {cfg_*}
  stat   {stat_*}
  ft     {ft_*}
  sa     {sa_*}
  static {port_id* core_rst_n}
  scan   {scan_* test_mode}
}
set port_class [dict create]
set budgets [dict create]
set unclassed {}
set unbudgeted [dict create]
dict for {port direction} $directions {
  if {$port in $clock_ports} {
    continue
  }
  set class ""
  foreach {name patterns} $classes {
    foreach pattern $patterns {
      if {$class == "" && [string match $pattern $port]} {
        set class $name
      }
    }
  }
  if {$class == ""} {
    lappend unclassed $port
    continue
  }
  dict set port_class $port $class
  set kind [expr {$direction == "input" ? "input" : "output"}]
  if {[dict exists $delays $port $kind]} {
    dict set budgets $port [dict get $delays $port $kind]
  } else {
    dict lappend unbudgeted $class $port
  }
}
set problems {}
if {[llength $unclassed] > 0} {
  lappend problems "FAIL budgets: [llength $unclassed] ports in no pin class, such as [lrange $unclassed 0 4]"
}
dict for {class ports} $unbudgeted {
  lappend problems "FAIL budgets: [llength $ports] $class ports have no maximum delay, such as [lrange $ports 0 4]"
}
if {[llength $problems] > 0} {
  give_up [join $problems "\n"]
}

# FLAT DESIGN
link_design $::env(FLAT_TOP)
set copies {}
foreach cell [get_cells -filter "ref_name == $::env(FLAT_PARTITION)" *] {
  lappend copies [get_full_name $cell]
}
set copies [lsort $copies]
if {[llength $copies] == 0} {
  give_up "FAIL views: no copy of $::env(FLAT_PARTITION) in $::env(FLAT_TOP)"
}
set boxes {}
foreach cell [get_cells -hierarchical -filter "is_hierarchical == false" *] {
  if {[get_property $cell liberty_cell] == ""} {
    lappend boxes [get_full_name $cell]
  }
}
if {[llength $boxes] > 0} {
  give_up "FAIL views: [llength $boxes] cells have no timing view, such as [lrange $boxes 0 4]"
}

# PARASITICS
# The top's file holds its own nets and the partition's file is read once for each copy, at each
# corner. The files are read again after the constraints: the port delays take their reference
# register from the extracted trees, and the loads that the constraints set are timed right only
# once the parasitics come after them.
proc read_parasitics {} {
  foreach corner $::corners {
    read_spef -corner $corner $::env(FLAT_TOP_SPEF)
    foreach copy $::copies {
      read_spef -corner $corner -path $copy $::env(FLAT_PARTITION_SPEF)
    }
  }
}
read_parasitics
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
read_parasitics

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
set unannotated_file [file join $folder unannotated.txt]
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

# THE PARTS
# The local port is the part of the top that owns the top's buffer macros.
set local ""
foreach cell [get_cells -filter "is_memory == true" *] {
  set local [lindex [split [get_full_name $cell] .] 0]
}
if {$local == ""} {
  give_up "FAIL loop: no local port found"
}
proc owner {pin_name} {
  foreach copy $::copies {
    if {[string first $copy/ $pin_name] == 0} {
      return $copy
    }
  }
  if {[string first $::local. $pin_name] == 0} {
    return $::local
  }
  return spine
}
set parts [concat $copies [list $local spine]]

# Latest arrival and earliest required time at a leaf pin in one corner, from the edges that rise at
# the start of the cycle. Times at the setup side, empty where there are none.
proc pin_times {pin corner} {
  set key $corner,[get_full_name $pin]
  if {![info exists ::pin_cache($key)]} {
    set arrival ""
    set required ""
    foreach {command side} {report_arrival arrival report_required required} {
      with_output_to_variable text [list $command -scene $corner -digits 3 $pin]
      foreach {-> rise fall} [regexp -all -inline {\(\S+ \^\) r \S+?:(\S+) f \S+?:(\S+)} $text] {
        foreach value [list $rise $fall] {
          if {[string is double -strict $value]} {
            set old [set $side]
            set $side [expr {$old == "" ? $value : ($side == "arrival" ? max($old, $value) : min($old, $value))}]
          }
        }
      }
    }
    set ::pin_cache($key) [list $arrival $required]
  }
  return $::pin_cache($key)
}

# CLOCK ARRIVALS
# Budgets count from the mean clock arrival at each part's registers, midway between early and late
# as at_mean_arrival takes it. Macros are no sinks of the tree.
set macro_pins [dict create]
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "is_macro == true || is_memory == true" *]] {
  dict set macro_pins [get_full_name $pin] 1
}

# Mean arrival of the rising clock edge at a pin in one corner, empty where the clock does not reach
proc clock_arrival {pin corner} {
  set key $corner,[get_full_name $pin]
  if {![info exists ::clock_cache($key)]} {
    set ::clock_cache($key) ""
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp "\\($::clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      set ::clock_cache($key) [expr {($early + $late) / 2}]
    }
  }
  return $::clock_cache($key)
}

set sums [dict create]
foreach pin [all_registers -edge_triggered -rise_clock $clock -clock_pins] {
  set name [get_full_name $pin]
  set part [owner $name]
  foreach corner $corners {
    set mean [clock_arrival $pin $corner]
    if {$mean != "" && ![dict exists $macro_pins $name]} {
      dict lappend sums $corner,$part $mean
    }
  }
}
set arrivals [dict create]
foreach corner $corners {
  foreach part $parts {
    if {![dict exists $sums $corner,$part]} {
      give_up "FAIL clocks: no $clock register of $part is reached at the $corner corner"
    }
    set values [dict get $sums $corner,$part]
    dict set arrivals $corner $part [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
}

# BOUNDARY PINS
# Each pin of each copy against its port's delay, at the latest arrival and the earliest required
# time of the pin's own paths. The edge is crossed between the last leaf pin on one side and the first
# on the other, and the wire across is counted on the partition's side. An input's outside share
# ends at the top-side driver and an output's outside share starts at the first leaf outside.
set pin_rows {}
set class_pins [dict create]
foreach copy $copies {
  foreach pin [get_pins $copy/*] {
    set port [string range [get_full_name $pin] [string length $copy/] end]
    if {$port in $clock_ports} {
      continue
    }
    set class [dict get $port_class $port]
    set direction [dict get $directions $port]
    set delay [dict get $budgets $port]
    dict lappend class_pins "$copy $class $direction" $pin

    set drivers {}
    set inside {}
    set outside {}
    foreach leaf [get_fanin -to $pin -pin_levels 1] {
      if {![get_property $leaf is_hierarchical] && [get_property $leaf direction] == "output"} {
        lappend drivers $leaf
      }
    }
    foreach leaf [get_fanout -from $pin -pin_levels 1] {
      if {![get_property $leaf is_hierarchical] && [get_property $leaf direction] == "input"} {
        if {[string first $copy/ [get_full_name $leaf]] == 0} {
          lappend inside $leaf
        } else {
          lappend outside $leaf
        }
      }
    }

    foreach corner $corners {
      set mean [dict get $arrivals $corner $copy]
      set outside_used ""
      set inside_used ""
      if {$direction == "input"} {
        foreach driver $drivers {
          set start [lindex [pin_times $driver $corner] 0]
          if {$start == ""} {
            continue
          }
          set outside_used [expr {$start - $mean}]
          foreach load $inside {
            lassign [pin_times $load $corner] arrival required
            if {$arrival != "" && $required != ""} {
              set used [expr {$cycle + $mean - $required + $arrival - $start}]
              set inside_used [expr {$inside_used == "" ? $used : max($inside_used, $used)}]
            }
          }
        }
      } else {
        foreach load $outside {
          lassign [pin_times $load $corner] arrival required
          if {$arrival != ""} {
            set used [expr {$arrival - $mean}]
            set inside_used [expr {$inside_used == "" ? $used : max($inside_used, $used)}]
          }
          if {$required != ""} {
            set used [expr {$cycle + $mean - $required}]
            set outside_used [expr {$outside_used == "" ? $used : max($outside_used, $used)}]
          }
        }
      }

      # The margin is the smaller of the two, empty on a pin that no path crosses.
      set margin ""
      if {$outside_used != ""} {
        set margin [expr {$delay - $outside_used}]
      }
      if {$inside_used != ""} {
        set inside_margin [expr {$cycle - $delay - $inside_used}]
        set margin [expr {$margin == "" ? $inside_margin : min($margin, $inside_margin)}]
      }
      lappend pin_rows [dict create corner $corner copy $copy pin [get_full_name $pin] class $class \
        direction $direction delay $delay outside $outside_used inside $inside_used margin $margin]
    }
  }
}

# Worst setup and hold slack of the paths through each class's pins, for each copy and corner
proc worst {args} {
  set slack ""
  foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set value [get_property $end slack]
    set slack [expr {$slack == "" ? $value : min($slack, $value)}]
  }
  return $slack
}
set class_slacks [dict create]
dict for {key pins} $class_pins {
  foreach corner $corners {
    dict set class_slacks $corner $key [list [worst -through $pins -path_delay max -scenes $corner] \
      [worst -through $pins -path_delay min -scenes $corner]]
  }
}

# Reads the points, slack, required time and clock reconvergence credit of each path in a JSON report
# of report_checks, one field a line as the timer writes it. Times come out in ps.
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
    } elseif {[regexp {^  "(slack|required_time|crpr)": ([-0-9.eE+]+),?$} $line -> key value]} {
      dict set check $key [expr {$value * 1e12}]
    }
  }
  close $channel
  return $checks
}

# HOLD INSIDE EACH COPY
# The worst hold path that starts and ends at a copy's own registers and leaves it nowhere
set path_folder [file join $folder paths]
file mkdir $path_folder
set inside_hold [dict create]
foreach copy $copies {
  set starts [get_cells -filter "is_sequential == true" $copy/*]
  set ends [get_cells -filter "is_sequential == true || is_memory == true" $copy/*]
  foreach corner $corners {
    dict set inside_hold $corner $copy ""
    set file_name [file join $path_folder $corner-hold-[file tail $copy].json]
    report_checks -from $starts -to $ends -path_delay min -scenes $corner -group_path_count 200 \
      -endpoint_path_count 1 -format json > $file_name
    foreach check [read_checks $file_name] {
      set within 1
      foreach point [dict get $check source_path] {
        if {[string first $copy/ [lindex $point 0]] != 0} {
          set within 0
        }
      }
      set slack [dict get $check slack]
      set old [dict get $inside_hold $corner $copy]
      if {$within && ($old == "" || $slack < $old)} {
        dict set inside_hold $corner $copy $slack
      }
    }
  }
}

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

# The loop's shares inside the partitions are what the largest delays on these pins leave.
set first [lindex $copies 0]
set request_delay 0
foreach pin [dict get $requests $first] {
  set port [string range [get_full_name $pin] [string length $first/] end]
  set request_delay [expr {max($request_delay, [dict get $budgets $port])}]
}
set grant_delay 0
foreach pin [dict get $grants $first] {
  set port [string range [get_full_name $pin] [string length $first/] end]
  set grant_delay [expr {max($grant_delay, [dict get $budgets $port])}]
}
set request_budget [expr {$cycle - $request_delay}]
set grant_budget [expr {$cycle - $grant_delay}]

# The loop keeps 75 ps for the skew between its registers and the derate on the two partitions'
# unshared trees. The spine has the rest.
set kept 75.0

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
if {[llength $allocator] == 0} {
  give_up "FAIL loop: no allocator between the requests and the grants"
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

# LOOP PATHS
# For each pair of ports and each corner, the worst path to every endpoint that the source's requests
# reach through the allocator and the destination's grants, read back from the timer's JSON report.
# The timer reports at most this many paths from one search.
set most_paths 1000
set records [dict create]
set overflows {}
foreach corner $corners {
  foreach source [concat $copies [list $local]] {
    foreach destination $parts {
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
      set file_name [file join $path_folder $corner-loop-[file tail $source]-[file tail $destination].json]
      report_checks -path_delay max {*}$search -scenes $corner -group_path_count $most_paths \
        -endpoint_path_count 1 -format json > $file_name
      set checks [read_checks $file_name]
      if {[llength $checks] >= $most_paths} {
        lappend overflows "$corner $source $destination"
      }

      set paths {}
      foreach check $checks {
        set pins {}
        set times {}
        foreach point [dict get $check source_path] {
          lappend pins [lindex $point 0]
          lappend times [lindex $point 1]
        }
        set clocks [dict create]
        foreach {key section} {launch_clock source_clock_path capture_clock target_clock_path crpr crpr} {
          dict set clocks $key [expr {[dict exists $check $section] ? [dict get $check $section] : ""}]
        }
        lappend paths [dict merge [dict create pins $pins times $times \
          slack [dict get $check slack] required [dict get $check required_time]] $clocks]
      }
      dict set records $corner "$source $destination" $paths
    }
  }
}

# SHARES
# Each loop path is split where it leaves the source copy and where it enters the destination copy.
set failures [llength $overflows]
set failing_paths {}
set loop_rows [dict create]
foreach corner $corners {
  set means [dict get $arrivals $corner]
  dict for {pair paths} [dict get $records $corner] {
    lassign $pair source destination
    set row [dict create paths 0 slack "" request "" spine "" grant "" misses 0]
    foreach path $paths {
      set pins [dict get $path pins]
      set times [dict get $path times]
      set slack [dict get $path slack]
      set finish [expr {[lindex $times end] + $cycle + [dict get $means $destination] - [dict get $path required]}]

      # Leaving the source copy and entering the destination copy
      set start [dict get $means $source]
      set leave $start
      set outside 0
      set request_used ""
      if {$source != $local} {
        for {set outside 0} {$outside < [llength $pins]} {incr outside} {
          if {[owner [lindex $pins $outside]] != $source} {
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
          if {[owner [lindex $pins $i]] == $destination} {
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
        lappend failing_paths [list $slack $corner $source $destination $misses [lindex $pins 0] \
          [lindex $pins end] [shown $request_used] [shown $spine_used] [shown $grant_used]]
      }
    }
    dict set loop_rows $corner $pair $row
  }
}

# WHOLE DESIGN
say "Flat timing of $::env(FLAT_TOP) with $::env(FLAT_PARTITION) placed as [join $copies {, }]"
say [format "Budgets from %s: cycle %.0f ps, loop requests %.0f ps, grants %.0f ps, kept %.0f ps" \
  [file tail $::env(FLAT_PARTITION_SDC)] $cycle $request_budget $grant_budget $kept]
say "Setup and budgets are judged at the slow corner, hold at both. Shares count from each part's mean"
say "clock arrival, and the wire across a copy's edge is counted on the partition's side."
say ""
say [format "%-8s %8s %8s  %s" corner setup hold verdict]
set misses [dict create]
foreach corner $corners {
  set setup [worst_slack -max -corner $corner]
  set hold [worst_slack -min -corner $corner]
  set missed {}
  if {$corner == "slow" && $setup < 0} {
    lappend missed setup
  }
  if {$hold < 0} {
    lappend missed hold
  }
  foreach check $missed {
    dict lappend misses $check "$corner whole design"
  }
  say [format "%-8s %8.1f %8.1f  %s" $corner $setup $hold [expr {[llength $missed] ? "MISS $missed" : "meets"}]]
}

say ""
say "Mean clock arrival at each part's registers (ps)"
say [format "%-14s %8s %8s" part {*}$corners]
foreach part $parts {
  say [format "%-14s %8.1f %8.1f" $part {*}[lmap corner $corners {dict get $arrivals $corner $part}]]
}

say ""
say "Hold inside each copy, from its own registers to its own registers"
say [format "%-14s %8s %8s  %s" copy {*}$corners verdict]
foreach copy $copies {
  set values [lmap corner $corners {dict get $inside_hold $corner $copy}]
  set verdict meets
  foreach corner $corners value $values {
    if {$value == ""} {
      set verdict "NO PATH"
      dict lappend misses hold "$corner inside $copy, no path read"
    } elseif {$value < 0} {
      set verdict MISS
      dict lappend misses hold "$corner inside $copy"
    }
  }
  say [format "%-14s %8s %8s  %s" $copy {*}[lmap value $values {shown $value}] $verdict]
}

# BOUNDARY TABLES
# One row for each class and direction over all copies: the pin that comes closest to its budget on
# either side, and the worst slack through any pin of the class.
foreach corner $corners {
  say ""
  say "Boundary pins at the $corner corner (ps; used against budget outside and inside the partition)"
  say [format "%-7s %-6s %5s %5s %8s %7s %8s %7s %8s %8s  %-34s %s" class dir pins timed outside budget \
    inside budget setup hold "closest pin" verdict]
  foreach {class patterns} $classes {
    foreach direction {input output} {
      set rows {}
      foreach row $pin_rows {
        if {[dict get $row corner] == $corner && [dict get $row class] == $class \
            && [dict get $row direction] == $direction} {
          lappend rows $row
        }
      }
      if {[llength $rows] == 0} {
        continue
      }
      set timed 0
      set closest ""
      set closest_margin ""
      set over {}
      foreach row $rows {
        set margin [dict get $row margin]
        if {$margin == ""} {
          continue
        }
        incr timed
        if {$closest_margin == "" || $margin < $closest_margin} {
          set closest $row
          set closest_margin $margin
        }
        if {$margin < 0} {
          lappend over [dict get $row pin]
        }
      }
      set setup ""
      set hold ""
      foreach copy $copies {
        set key "$copy $class $direction"
        if {[dict exists $class_slacks $corner $key]} {
          lassign [dict get $class_slacks $corner $key] copy_setup copy_hold
          if {$copy_setup != "" && ($setup == "" || $copy_setup < $setup)} {
            set setup $copy_setup
          }
          if {$copy_hold != "" && ($hold == "" || $copy_hold < $hold)} {
            set hold $copy_hold
          }
        }
      }

      set missed {}
      if {$timed == 0} {
        lappend missed untimed
      }
      if {$corner == "slow" && [llength $over] > 0} {
        lappend missed budget
        dict lappend misses budgets "$class $direction, [llength $over] pins over their budget, such as [lrange $over 0 2]"
      }
      if {$corner == "slow" && $setup != "" && $setup < 0} {
        lappend missed setup
        dict lappend misses setup "$corner $class $direction pins"
      }
      if {$hold != "" && $hold < 0} {
        lappend missed hold
        dict lappend misses hold "$corner $class $direction pins"
      }
      if {$timed == 0} {
        dict lappend misses budgets "$class $direction, no pin is timed at the $corner corner"
      }
      set values [list "" "" "" "" "-"]
      if {$closest != ""} {
        set delay [dict get $closest delay]
        set values [list [dict get $closest outside] $delay [dict get $closest inside] [expr {$cycle - $delay}] \
          [dict get $closest pin]]
      }
      lassign $values outside_used outside_budget inside_used inside_budget pin_name
      say [format "%-7s %-6s %5d %5d %8s %7s %8s %7s %8s %8s  %-34s %s" $class $direction [llength $rows] $timed \
        [shown $outside_used] [shown $outside_budget] [shown $inside_used] [shown $inside_budget] \
        [shown $setup] [shown $hold] $pin_name [expr {[llength $missed] ? "MISS $missed" : "meets"}]]
    }
  }

  # The same pins by copy
  say ""
  say [format "%-14s %5s %5s %5s %8s %8s %8s" copy pins timed over margin setup hold]
  foreach copy $copies {
    set pins 0
    set timed 0
    set over 0
    set least ""
    foreach row $pin_rows {
      if {[dict get $row corner] != $corner || [dict get $row copy] != $copy} {
        continue
      }
      incr pins
      set margin [dict get $row margin]
      if {$margin != ""} {
        incr timed
        incr over [expr {$margin < 0}]
        set least [expr {$least == "" ? $margin : min($least, $margin)}]
      }
    }
    set setup ""
    set hold ""
    dict for {key slacks} [dict get $class_slacks $corner] {
      if {[lindex $key 0] == $copy} {
        lassign $slacks copy_setup copy_hold
        if {$copy_setup != "" && ($setup == "" || $copy_setup < $setup)} {
          set setup $copy_setup
        }
        if {$copy_hold != "" && ($hold == "" || $copy_hold < $hold)} {
          set hold $copy_hold
        }
      }
    }
    say [format "%-14s %5d %5d %5d %8s %8s %8s" $copy $pins $timed $over [shown $least] [shown $setup] [shown $hold]]
  }
}

# Every pin, closest to its budget first and untimed ones last
set pin_file [open [file join $folder pins.txt] w]
puts $pin_file [format "%-6s %-40s %-7s %-6s %7s %8s %8s %8s" corner pin class dir delay outside inside margin]
set ranked [lmap row $pin_rows {list [expr {[dict get $row margin] == "" ? 1e9 : [dict get $row margin]}] $row}]
foreach entry [lsort -real -index 0 $ranked] {
  set row [lindex $entry 1]
  puts $pin_file [format "%-6s %-40s %-7s %-6s %7.1f %8s %8s %8s" [dict get $row corner] [dict get $row pin] \
    [dict get $row class] [dict get $row direction] [dict get $row delay] [shown [dict get $row outside]] \
    [shown [dict get $row inside]] [shown [dict get $row margin]]]
}
close $pin_file

# Worst paths of the whole design in full
set detail [file join $folder worst_paths.txt]
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -format full_clock \
  -digits 1 > $detail
foreach corner $corners {
  report_checks -path_delay min -scenes $corner -group_path_count 5 -endpoint_path_count 1 -format full_clock \
    -digits 1 >> $detail
}

# LOOP TABLES
set missed_pairs {}
foreach corner $corners {
  say ""
  say "Allocation loop at the $corner corner[expr {$corner == "slow" ? "" : ", setup shown only"}]"
  say [format "%-14s %-14s %6s %8s %8s %8s %8s  %s" source destination paths slack request spine grant verdict]
  dict for {pair row} [dict get $loop_rows $corner] {
    lassign $pair source destination

    # The spine's own registers count only where some path reaches them.
    if {[dict get $row paths] == 0} {
      if {$destination != "spine"} {
        say [format "%-14s %-14s %6d  no path" $source $destination 0]
        dict lappend misses loop "$corner $source to $destination, no path"
      }
      continue
    }
    set verdict meets
    if {[dict get $row misses]} {
      set verdict "[expr {$corner == "slow" ? "MISS" : "over"}] ([dict get $row misses] paths)"
      if {$corner == "slow"} {
        lappend missed_pairs $pair
      }
    }
    say [format "%-14s %-14s %6d %8.1f %8s %8s %8s  %s" $source $destination [dict get $row paths] \
      [dict get $row slack] [shown [dict get $row request]] [shown [dict get $row spine]] \
      [shown [dict get $row grant]] $verdict]
  }
}

if {[llength $missed_pairs] > 0} {
  dict lappend misses loop "[llength $missed_pairs] pairs of ports have paths over their split, such as\
    [lrange $missed_pairs 0 2]"
}

# LOOP CLOCKS
# Clock arrival of the launch and the capture register of every loop path at the slow corner, for the
# skew target of the loop's registers. The common pin is the last one that both clock paths share,
# and the derate is what the timer's late launch and early capture add to the mean skew, less the
# reconvergence credit of that common part.
set clock_file_name [file join $folder loop_clocks.txt]
set clock_file [open $clock_file_name w]
puts $clock_file "level $::env(FLAT_TOP)"
puts $clock_file "corner slow"
set clock_paths 0
set unclocked {}
set worst_skew ""
dict for {pair paths} [dict get $records slow] {
  lassign $pair source destination
  puts $clock_file "pair $source $destination paths [llength $paths]"
  foreach path $paths {
    set launch_points [dict get $path launch_clock]
    set capture_points [dict get $path capture_clock]
    set crpr [dict get $path crpr]
    set common 0
    while {$common < min([llength $launch_points], [llength $capture_points])
           && [lindex $launch_points $common 0] == [lindex $capture_points $common 0]} {
      incr common
    }
    incr common -1
    lassign [lindex $launch_points end] launch launch_late
    lassign [lindex $capture_points end] capture capture_early
    set launch_mean [expr {[info exists ::clock_cache(slow,$launch)] ? $::clock_cache(slow,$launch) : ""}]
    set capture_mean [expr {[info exists ::clock_cache(slow,$capture)] ? $::clock_cache(slow,$capture) : ""}]
    if {$common < 0 || $crpr == "" || $launch_mean == "" || $capture_mean == ""} {
      lappend unclocked "$source $destination [lindex [dict get $path pins] end]"
      continue
    }

    set common_pin [lindex $launch_points $common 0]
    set common_mean [expr {([lindex $launch_points $common 1] + [lindex $capture_points $common 1]) / 2}]
    set skew [expr {$launch_mean - $capture_mean}]
    set derate [expr {$launch_late - $launch_mean + $capture_mean - $capture_early - $crpr}]
    puts $clock_file [format "path %s %s launch %s %.1f capture %s %.1f common %s %.1f derate %.1f" $source \
      $destination $launch $launch_mean $capture $capture_mean $common_pin $common_mean $derate]
    incr clock_paths
    if {$worst_skew == "" || abs($skew) > abs([lindex $worst_skew 0])} {
      set worst_skew [list $skew $source $destination $launch $capture]
    }
  }
}
close $clock_file

say ""
if {$worst_skew == ""} {
  say "Loop registers' clock arrivals at the slow corner: none read"
} else {
  say [format "Loop registers' clock arrivals at the slow corner, %d paths in %s: worst launch less capture" \
    $clock_paths [file tail $clock_file_name]]
  say [format "%+.1f ps, %s to %s (%s to %s)" {*}$worst_skew]
}
if {[llength $unclocked] > 0} {
  dict lappend misses loop "[llength $unclocked] loop paths have no clock arrival at both ends, such as\
    [lindex $unclocked 0]"
}

# FAILURES
set slow_failing {}
foreach failing $failing_paths {
  if {[lindex $failing 1] == "slow"} {
    lappend slow_failing $failing
  }
}
if {[llength $slow_failing] > 0} {
  say ""
  say "Worst failing loop paths at the slow corner (slack, source, destination, budgets missed, start, end,"
  say "request, spine, grant):"
  foreach failing [lrange [lsort -real -index 0 $slow_failing] 0 19] {
    say "  [format %.1f [lindex $failing 0]] [lrange $failing 2 end]"
  }
}

say ""
if {[llength $unannotated_loads] > 0} {
  say "FAIL parasitics: [llength $unannotated_loads] driven nets have none, such as [lrange $unannotated_loads 0 4]"
  incr failures
}
foreach overflow $overflows {
  say "FAIL loop: $overflow has more than $most_paths endpoints, not all read"
}
dict for {check items} $misses {
  foreach item $items {
    say "FAIL $check: $item"
    incr failures
  }
}
say [expr {$failures ? "FLAT TIMING FAIL" : "FLAT TIMING PASS"}]
close $report
exit [expr {$failures ? 1 : 0}]
