# DATABASES
set results $::env(STAGE_CELLS_RESULTS)
set output $::env(STAGE_CELLS_OUT)

proc give_up {line} {
  puts $line
  puts "STAGE CELLS FAIL"
  exit 1
}

# A dash marks a routed database that may be missing while the other one is there.
set steps {
  2_floorplan        {2_floorplan.odb 2_3_floorplan_tapcell.odb}
  3_3_place_gp       {3_3_place_gp.odb}
  3_4_place_resized  {3_4_place_resized.odb}
  3_place            {3_place.odb}
  4_cts              {4_cts.odb}
  5_1_grt            {5_1_grt.odb}
  5_2_route          {5_2_route.odb -}
  5_route            {5_route.odb -}
  6_final            {6_final.odb}
}

# Stage of each step
set step_stage {
  2_floorplan        "netlist"
  3_3_place_gp       "global placement"
  3_4_place_resized  "repair after placement"
  3_place            "detailed placement"
  4_cts              "setup repair after the tree"
  5_1_grt            "repair after global route"
  5_2_route          "detailed route"
  5_route            "fill"
  6_final            "final"
}
set stage_order {
  "netlist" "spares" "port buffers" "global placement" "repair after placement" "detailed placement"
  "clock tree" "hold repair" "setup repair after the tree" "repair after global route"
  "detailed route" "fill" "final"
}

if {![file isdirectory $results]} {
  give_up "FAIL databases: no results folder $results"
}

set databases {}
set notes {}
set carried ""
dict for {step choices} $steps {
  set found ""
  foreach choice $choices {
    if {$choice != "-" && [file exists [file join $results $choice]]} {
      set found $choice
      break
    }
  }
  if {$found == "" && [lindex $choices end] != "-"} {
    give_up "FAIL databases: none of [join $choices {, }] in $results"
  }
  if {$found == ""} {
    lappend notes "[lindex $choices 0] is missing: its changes count with the next step"
    set carried [string trimleft "$carried, [dict get $step_stage $step]" ", "]
    continue
  }
  if {$found != [lindex $choices 0]} {
    lappend notes "[lindex $choices 0] is missing: $found read in its place"
  }
  if {$carried != ""} {
    set own [dict get $step_stage $step]
    dict set step_stage $step "$carried, $own"
    set stage_order [linsert $stage_order [lsearch -exact $stage_order $own] "$carried, $own"]
    set carried ""
  }
  lappend databases $step $found
}
if {![dict exists $databases 5_2_route] && ![dict exists $databases 5_route]} {
  give_up "FAIL databases: neither 5_2_route.odb nor 5_route.odb in $results"
}

# CELLS OF A DATABASE
# Kinds as the stage report counts them
proc cell_kind {master} {
  set name [$master getName]
  if {[$master isBlock]} {
    return macro
  }
  foreach {pattern kind} {TAPCELL* tap FILLER* fill DECAP* decap} {
    if {[string match $pattern $name]} {
      return $kind
    }
  }
  return cell
}

# Area stays in database units squared, so that every sum is exact. The database is cleared after
# each read, since read_db refuses a second design in one session.
proc read_cells {file} {
  if {[catch {read_db $file} message]} {
    give_up "FAIL databases: $file does not read: $message"
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {[info exists ::dbu] && $::dbu != $dbu} {
    give_up "FAIL databases: $file has $dbu units a micron, the others $::dbu"
  }
  set ::dbu $dbu
  if {[$block getName] != $::env(STAGE_CELLS_LEVEL)} {
    give_up "FAIL databases: $file holds [$block getName], not $::env(STAGE_CELLS_LEVEL)"
  }
  set cells [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    dict set cells [$inst getName] \
      [list [$master getName] [cell_kind $master] [expr {[$master getWidth] * [$master getHeight]}]]
  }
  ord::clear
  if {[dict size $cells] == 0} {
    give_up "FAIL databases: $file holds no instances"
  }
  return $cells
}

# NAMES
# Name up to the first digit. Spares are named by their cluster's row and column.
proc name_prefix {name} {
  if {[string match spare_* $name]} {
    return spare
  }
  if {[dict exists $::netlist $name]} {
    return "(netlist)"
  }
  regexp {^[^0-9]*} $name prefix
  set prefix [string trimright $prefix _]
  return [expr {$prefix == "" ? "(digits)" : $prefix}]
}

set repair_prefixes {rebuffer remap load_slew max_cap max_length split wire clone}

# The flow writes no database between the clock tree and its repair, so 4_cts is split by name, and
# every removal and resize in it counts as setup repair. An added cell of an unknown name stays in
# a stage of its own.
proc change_stage {step prefix added} {
  if {$prefix == "spare"} {
    return spares
  }
  if {$step == "3_3_place_gp"} {
    if {$added && $prefix in {input output port_buffer}} {
      return "port buffers"
    }
    if {!$added || $prefix in $::repair_prefixes} {
      return "global placement"
    }
    return "other"
  }
  if {$step == "4_cts"} {
    if {!$added || $prefix in $::repair_prefixes} {
      return "setup repair after the tree"
    }
    foreach pattern {clk* clock_balance* delaybuf*} {
      if {[string match $pattern $prefix]} {
        return "clock tree"
      }
    }
    if {[string match hold* $prefix]} {
      return "hold repair"
    }
    return "other"
  }
  return [dict get $::step_stage $step]
}

# TALLY
set rows [dict create]
set apart [dict create]

proc tally {table key field amount} {
  upvar #0 $table counts
  if {![dict exists $counts $key]} {
    dict set counts $key {added 0 removed 0 resized 0 area 0}
  }
  dict set counts $key $field [expr {[dict get $counts $key $field] + $amount}]
}

# One change, as a cell or apart
proc count_change {step name kind field area added} {
  if {$kind == "cell"} {
    set prefix [name_prefix $name]
    tally rows [list $step [change_stage $step $prefix $added] $prefix] $field 1
    tally rows [list $step [change_stage $step $prefix $added] $prefix] area $area
  } else {
    tally apart [list $step $kind] $field 1
    tally apart [list $step $kind] area $area
  }
}

# STAGE BY STAGE
set previous [dict create]
set read_order {}
dict for {step file} $databases {
  set cells [read_cells [file join $results $file]]
  lappend read_order $file
  if {[dict size $previous] == 0} {
    set netlist [dict create]
    dict for {name cell} $cells {
      lassign $cell master kind area
      if {$kind == "cell"} {
        dict set netlist $name 1
      }
      count_change $step $name $kind added $area 1
    }
    set previous $cells
    continue
  }

  dict for {name cell} $cells {
    lassign $cell master kind area
    if {![dict exists $previous $name]} {
      count_change $step $name $kind added $area 1
      continue
    }
    lassign [dict get $previous $name] old_master old_kind old_area
    if {$master == $old_master} {
      continue
    }
    if {$kind == $old_kind} {
      count_change $step $name $kind resized [expr {$area - $old_area}] 0
    } else {
      count_change $step $name $old_kind removed [expr {-$old_area}] 0
      count_change $step $name $kind added $area 1
    }
  }
  dict for {name cell} $previous {
    if {![dict exists $cells $name]} {
      lassign $cell master kind area
      count_change $step $name $kind removed [expr {-$area}] 0
    }
  }
  set previous $cells
}

# FINAL COUNT
set final_cells 0
set final_area 0
set final_macros 0
dict for {name cell} $previous {
  lassign $cell master kind area
  if {$kind == "cell"} {
    incr final_cells
    incr final_area $area
  } elseif {$kind == "macro"} {
    incr final_macros $area
  }
}
if {$final_cells == 0} {
  give_up "FAIL totals: 6_final.odb holds no cells"
}

# TABLE
proc um2 {area} {
  return [expr {double($area) / $::dbu / $::dbu}]
}

proc stage_rank {stage} {
  set rank [lsearch -exact $::stage_order $stage]
  return [expr {$rank < 0 ? [llength $::stage_order] : $rank}]
}

set lines {}
lappend lines "Cells by stage of $::env(STAGE_CELLS_LEVEL), from $results"
lappend lines "databases: [join $read_order {, }]"
foreach note $notes {
  lappend lines "note: $note"
}
lappend lines "Taps, fill, decaps and macros are counted apart. Area is the change in um2, resizes included."
lappend lines "The taps stage lays the spares (spare_*), which are a stage of their own at every step."
lappend lines ""

set format "%-18s %-30s %-28s %7s %7s %7s %7s %10s"
set rule [string repeat - 120]
lappend lines [format $format step stage prefix added removed resized net "area um2"]
lappend lines $rule

# Stages without changes too
set total_cells 0
set total_area 0
set stage_sums [dict create]
dict for {step file} $databases {
  set stages [list [dict get $step_stage $step]]
  if {$step == "2_floorplan"} {
    lappend stages "spares"
  } elseif {$step == "3_3_place_gp"} {
    lappend stages "port buffers"
  } elseif {$step == "4_cts"} {
    lappend stages "clock tree" "hold repair"
  }
  foreach stage $stages {
    tally stage_sums $stage added 0
  }
}
dict for {step file} $databases {
  set keys {}
  dict for {key counts} $rows {
    if {[lindex $key 0] == $step} {
      lappend keys [list [stage_rank [lindex $key 1]] [expr {[lindex $key 2] == "(netlist)" ? "" : [lindex $key 2]}] $key]
    }
  }
  if {[llength $keys] == 0} {
    lappend lines [format $format $step [dict get $step_stage $step] "(no change)" 0 0 0 0 0.00]
  }
  set step_net 0
  set step_area 0
  foreach entry [lsort -index 1 [lsort -integer -index 0 $keys]] {
    set key [lindex $entry 2]
    set counts [dict get $rows $key]
    lassign $key - stage prefix
    set net [expr {[dict get $counts added] - [dict get $counts removed]}]
    set area [dict get $counts area]
    lappend lines [format $format $step $stage $prefix [dict get $counts added] [dict get $counts removed] \
      [dict get $counts resized] $net [format %+.2f [um2 $area]]]
    incr step_net $net
    incr step_area $area
    foreach field {added removed resized} {
      tally stage_sums $stage $field [dict get $counts $field]
    }
    tally stage_sums $stage area $area
  }
  if {[llength $keys] > 1} {
    lappend lines [format $format "" "" "step $step" "" "" "" $step_net [format %+.2f [um2 $step_area]]]
  }
  incr total_cells $step_net
  incr total_area $step_area
}
lappend lines $rule
lappend lines [format $format total "" "" "" "" "" $total_cells [format %.2f [um2 $total_area]]]
lappend lines ""

# BY STAGE
set format_stage "%-40s %7s %7s %7s %7s %10s"
lappend lines [format $format_stage stage added removed resized net "area um2"]
lappend lines [string repeat - 82]
set ranked {}
dict for {stage counts} $stage_sums {
  lappend ranked [list [stage_rank $stage] $stage]
}
foreach entry [lsort -integer -index 0 [lsort -index 1 $ranked]] {
  set stage [lindex $entry 1]
  set counts [dict get $stage_sums $stage]
  lappend lines [format $format_stage $stage [dict get $counts added] [dict get $counts removed] \
    [dict get $counts resized] [expr {[dict get $counts added] - [dict get $counts removed]}] \
    [format %+.2f [um2 [dict get $counts area]]]]
}
lappend lines ""

# APART FROM THE CELLS
set format_apart "%-18s %-8s %7s %7s %7s %7s %10s"
lappend lines [format $format_apart step kind added removed resized net "area um2"]
lappend lines [string repeat - 70]
dict for {step file} $databases {
  foreach kind {tap fill decap macro} {
    if {![dict exists $apart [list $step $kind]]} {
      continue
    }
    set counts [dict get $apart [list $step $kind]]
    lappend lines [format $format_apart $step $kind [dict get $counts added] [dict get $counts removed] \
      [dict get $counts resized] [expr {[dict get $counts added] - [dict get $counts removed]}] \
      [format %+.2f [um2 [dict get $counts area]]]]
  }
}
lappend lines ""

# CHECKS
# Sums against the last database
set failures {}
set final_file [lindex $read_order end]
if {$total_cells != $final_cells || $total_area != $final_area} {
  lappend failures [format "FAIL totals: the table sums to %d cells, %.2f um2, %s holds %d cells, %.2f um2" \
    $total_cells [um2 $total_area] $final_file $final_cells [um2 $final_area]]
} else {
  lappend lines [format "check: the table sums to %s's %d cells and %.2f um2" $final_file $final_cells [um2 $final_area]]
}

# Spares change at no step after the first
set spare_changes 0
dict for {key counts} $rows {
  if {[lindex $key 1] == "spares" && [lindex $key 0] != [lindex $databases 0]} {
    incr spare_changes [expr {[dict get $counts added] + [dict get $counts removed] + [dict get $counts resized]}]
  }
}
if {$spare_changes} {
  lappend failures "FAIL spares: $spare_changes spare cells change after [lindex $databases 0]"
} else {
  lappend lines "check: no step after [lindex $databases 0] changes a spare"
}

# Against the stage report, where found
set figures [expr {[info exists ::env(STAGE_CELLS_FIGURES)] ? $::env(STAGE_CELLS_FIGURES) : ""}]
if {$figures == "" || ![file exists $figures]} {
  lappend lines "check: no stage report of 6_final at '$figures', so only the database is compared"
} else {
  set channel [open $figures]
  set text [read $channel]
  close $channel
  if {![regexp -line {^cells (\d+) .*cell area ([0-9.]+) um2, macros ([0-9.]+) um2} $text -> cells area macros]} {
    lappend failures "FAIL figures: no line of cells, cell area and macros in $figures"
  } elseif {$cells != $total_cells || abs($area - [um2 $total_area]) > 0.05
      || abs($macros - [um2 $final_macros]) > 0.05} {
    lappend failures [format "FAIL figures: %s gives %d cells, %.1f um2, macros %.1f um2; the table %d, %.2f, %.2f" \
      $figures $cells $area $macros $total_cells [um2 $total_area] [um2 $final_macros]]
  } else {
    lappend lines [format "check: the stage report %s gives the same, %d cells, %.1f um2, macros %.1f um2" \
      $figures $cells $area $macros]
  }
}
lappend lines {*}$failures
lappend lines [expr {[llength $failures] ? "STAGE CELLS FAIL" : "STAGE CELLS PASS"}]

file mkdir [file dirname $output]
set channel [open $output w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
exit [expr {[llength $failures] ? 1 : 0}]
