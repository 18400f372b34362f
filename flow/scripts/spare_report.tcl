# INPUTS
# The report and the spare list take their names only once every section is whole, so that a
# failed run leaves neither behind.
set level $::env(SPARE_REPORT_LEVEL)
set output $::env(SPARE_REPORT_OUT)
set spare_list $::env(SPARE_REPORT_LIST)
set reach_um $::env(SPARE_REPORT_REACH)
file delete -force $output.part $spare_list.part

proc fail {rule line} {
  puts "FAIL $rule: $line"
  puts "SPARE REPORT FAIL"
  file delete -force $::output.part $::spare_list.part
  exit 1
}

foreach name {SPARE_REPORT_DB SPARE_REPORT_SPEF SPARE_REPORT_SDC} {
  if {![file isfile $::env($name)]} {
    fail files "$::env($name) is missing"
  }
}
foreach lib $::env(SPARE_REPORT_LIBS) {
  if {![file isfile $lib]} {
    fail files "Liberty $lib is missing"
  }
}

# DATABASE
if {[catch {read_db $::env(SPARE_REPORT_DB)} message]} {
  fail database "$::env(SPARE_REPORT_DB) does not read: $message"
}
set block [ord::get_db_block]
if {[$block getName] != $level} {
  fail database "$::env(SPARE_REPORT_DB) holds [$block getName], not $level"
}
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set reach [expr {round($reach_um * $dbu)}]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}
proc um2 {value} {
  return [expr {double($value) / $::dbu / $::dbu}]
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc box_distance {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}]
}

# Kinds as the stage report counts them
proc cell_kind {master} {
  if {[$master isBlock]} {
    return macro
  }
  foreach {pattern kind} {TAPCELL* tap FILLER* fill DECAP* decap} {
    if {[string match $pattern [$master getName]]} {
      return $kind
    }
  }
  return cell
}

# Clock port of a clock pin, back through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net != "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver == "NULL"} {
      return ""
    }
    set next NULL
    foreach input {CLK A} {
      set pin [[$driver getInst] findITerm $input]
      if {$pin != "NULL"} {
        set next [$pin getNet]
        break
      }
    }
    set net $next
  }
  return ""
}

# SPARES
set functions {flop tie_lo inv nand2 nor2 aoi21 oai21 aoi22 oai22 xor2 buf}
set gate_functions {inv nand2 nor2 aoi21 oai21 aoi22 oai22 xor2 buf}
set strip_functions {tie_lo inv nand2 nor2 buf}
set domains {core_clk axi_clk}
set spares {}
set clusters [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  if {![regexp {^(spare_r(\d+)_c(\d+))_([a-z0-9_]+)_(\d+)$} $name -> prefix row column function index]
      || $function ni $functions} {
    fail names "spare $name does not follow spare_rRRR_cCCCC_FUNCTION_N"
  }
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    fail placement "spare $name is not placed"
  }
  set domain ""
  if {$function == "flop"} {
    set clock [$inst findITerm CLK]
    set domain [expr {$clock == "NULL" ? "" : [clock_port $clock]}]
    if {$domain ni $domains} {
      fail clocks "spare flop $name is clocked from '$domain', not from [join $domains { or }]"
    }
  }
  lappend spares [list $inst $function $domain $prefix]
  dict lappend clusters $prefix [list $inst $function $domain]
}
if {[llength $spares] == 0} {
  fail spares "$level has no spare cells (spare_*) in $::env(SPARE_REPORT_DB)"
}

# CLUSTERS
# The kind is told by the cluster's own cells, and the outline is the box around them.
set cluster_info [dict create]
foreach {prefix cells} $clusters {
  set flops {}
  set present {}
  set x0 ""
  foreach cell $cells {
    lassign $cell inst function domain
    if {$function == "flop"} {
      lappend flops $domain
    }
    dict set present $function 1
    set box [$inst getBBox]
    if {$x0 == ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    } else {
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
  }
  set flops [lsort $flops]
  if {$flops == {}} {
    set kind strip
    foreach function [dict keys $present] {
      if {$function ni $strip_functions} {
        fail clusters "$prefix has no flop but a $function, which no strip cluster holds"
      }
    }
  } elseif {$flops == {core_clk}} {
    set kind full
  } elseif {$flops == {core_clk core_clk core_clk core_clk}} {
    set kind config
  } elseif {$flops == {axi_clk axi_clk}} {
    set kind axi
  } else {
    fail clusters "$prefix holds the flops [join $flops {, }], which match no cluster kind"
  }
  if {$kind != "strip"} {
    foreach function [concat tie_lo $gate_functions] {
      if {![dict exists $present $function]} {
        fail clusters "$prefix, a $kind cluster, has no $function"
      }
    }
  }
  dict set cluster_info $prefix [dict create kind $kind box [list $x0 $y0 $x1 $y1] \
    domains [lsort -unique $flops]]
}

# COUNT AND AREA
set lines {}
lappend lines "Spare cells of $level, from $::env(SPARE_REPORT_DB)"
lappend lines "Distances are Manhattan, in um; the reach limit is $reach_um um."
lappend lines ""
lappend lines "SPARES BY FUNCTION"
set by_function [dict create]
set by_kind [dict create]
set spare_area 0
foreach spare $spares {
  lassign $spare inst function domain prefix
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight]}]
  dict update by_function $function entry {
    lassign [expr {[info exists entry] ? $entry : {0 0}}] count sum
    set entry [list [incr count] [expr {$sum + $area}]]
  }
  set kind [dict get $cluster_info $prefix kind]
  dict update by_kind $kind entry {
    lassign [expr {[info exists entry] ? $entry : {0 0 0}}] count sum flops
    set entry [list [incr count] [expr {$sum + $area}] [expr {$flops + ($function == "flop")}]]
  }
  incr spare_area $area
}
set format "%-10s %8s %12s"
lappend lines [format $format function cells "area um2"]
lappend lines [string repeat - 32]
set total_cells 0
set total_area 0
foreach function $functions {
  if {![dict exists $by_function $function]} {
    lappend lines [format $format $function 0 0.000]
    continue
  }
  lassign [dict get $by_function $function] count area
  lappend lines [format $format $function $count [format %.3f [um2 $area]]]
  incr total_cells $count
  incr total_area $area
}
lappend lines [string repeat - 32]
lappend lines [format $format total $total_cells [format %.3f [um2 $total_area]]]
lappend lines ""

set kind_clusters [dict create]
dict for {prefix info} $cluster_info {
  dict incr kind_clusters [dict get $info kind]
}
lappend lines "SPARES BY CLUSTER KIND"
set format "%-10s %9s %8s %6s %12s"
lappend lines [format $format kind clusters cells flops "area um2"]
lappend lines [string repeat - 49]
set kind_cells 0
set kind_area 0
foreach kind {full config axi strip} {
  if {![dict exists $by_kind $kind]} {
    lappend lines [format $format $kind 0 0 0 0.000]
    continue
  }
  lassign [dict get $by_kind $kind] count area flops
  lappend lines [format $format $kind [dict get $kind_clusters $kind] $count $flops [format %.3f [um2 $area]]]
  incr kind_cells $count
  incr kind_area $area
}
lappend lines [string repeat - 49]
lappend lines [format $format total [dict size $cluster_info] $kind_cells \
  [lindex [dict get $by_function flop] 0] [format %.3f [um2 $kind_area]]]
if {$kind_cells != $total_cells || $kind_area != $total_area || $total_cells != [llength $spares]} {
  fail count "the tables by function and by kind do not sum to the same [llength $spares] spares"
}
lappend lines ""

# REACH
# A strip is a fence named strip_*. A cell whose centre lies in a strip may be served by a strip
# cluster too, and any other cell only by a cluster with every gate.
set strips {}
set fences {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    if {[string match strip_* [$region getName]]} {
      lappend strips [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach group [$region getGroups] {
    lappend fences [list [$region getName] $group]
  }
}
proc in_strip {x y} {
  foreach strip $::strips {
    lassign $strip x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}
if {[dict exists $kind_clusters strip] && [llength $strips] == 0} {
  fail reach "$level has strip clusters but no strip_* region"
}

set gate_boxes {}
set strip_boxes {}
set flop_boxes [dict create]
dict for {prefix info} $cluster_info {
  if {[dict get $info kind] == "strip"} {
    lappend strip_boxes [list $prefix [dict get $info box]]
  } else {
    lappend gate_boxes [list $prefix [dict get $info box]]
  }
  foreach domain [dict get $info domains] {
    dict lappend flop_boxes $domain [list $prefix [dict get $info box]]
  }
}
if {[llength $gate_boxes] == 0} {
  fail reach "$level has no cluster with every gate"
}

proc nearest {x y boxes} {
  set best ""
  foreach entry $boxes {
    set distance [box_distance $x $y [lindex $entry 1]]
    if {$best == "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# Distances of the level's cells, and of its registers to a spare flop of their domain
set cell_reach [dict create]
set register_reach [dict create]
set register_count [dict create]
set unclocked {}
set port_of_net [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match spare_* [$inst getName]] || [cell_kind $master] != "cell"} {
    continue
  }
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    fail reach "cell [$inst getName] is not placed"
  }
  lassign [centre $inst] x y
  set boxes $gate_boxes
  if {[in_strip $x $y]} {
    set boxes [concat $gate_boxes $strip_boxes]
  }
  dict set cell_reach $inst [nearest $x $y $boxes]

  # Clock gates are sequential too, but no register.
  if {![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  set clock [$inst findITerm CLK]
  set domain ""
  if {$clock != "NULL" && [$clock getNet] != "NULL"} {
    set net [$clock getNet]
    if {![dict exists $port_of_net $net]} {
      dict set port_of_net $net [clock_port $clock]
    }
    set domain [dict get $port_of_net $net]
  }
  if {$domain ni $domains} {
    lappend unclocked "[$inst getName] ([expr {$domain == "" ? "no port" : $domain}])"
    continue
  }
  dict incr register_count $domain
  if {![dict exists $flop_boxes $domain]} {
    fail reach "$level has $domain registers but no spare flop of $domain"
  }
  dict set register_reach $inst [list $domain [nearest $x $y [dict get $flop_boxes $domain]]]
}
if {[dict size $cell_reach] == 0} {
  fail reach "$level has no cells besides spares, taps, fill, decaps and macros"
}

# Maximum, 99th percentile (nearest rank), count beyond the limit and worst instance of a set
proc reach_figures {distances} {
  set sorted [lsort -integer -stride 2 -index 1 $distances]
  set count [expr {[llength $sorted] / 2}]
  set rank [expr {max(0, int(ceil(0.99 * $count)) - 1)}]
  set beyond 0
  foreach {inst distance} $sorted {
    if {$distance > $::reach} {
      incr beyond
    }
  }
  lassign [lrange $sorted end-1 end] worst maximum
  return [list $count $maximum [lindex $sorted [expr {2 * $rank + 1}]] $beyond $worst]
}
proc location {inst} {
  lassign [centre $inst] x y
  return [format "(%.3f, %.3f)" [um $x] [um $y]]
}

lappend lines "REACH OF THE CELLS"
lappend lines "From each cell's centre to the nearest cluster outline that may serve it. Strip cells may use"
lappend lines "strip clusters, all others only clusters with every gate (full, config, axi)."
lassign [reach_figures [dict get $cell_reach]] count maximum p99 beyond worst
set format "%-10s %8s %10s %10s %8s"
lappend lines [format $format cells count "max um" "p99 um" ">$reach_um um"]
lappend lines [string repeat - 50]
lappend lines [format $format all $count [format %.3f [um $maximum]] [format %.3f [um $p99]] $beyond]
lappend lines "worst cell: [$worst getName] [[$worst getMaster] getName] at [location $worst], [format %.3f [um $maximum]] um"
lappend lines ""

lappend lines "REACH OF THE REGISTERS BY CLOCK DOMAIN"
lappend lines "From each register's centre to the nearest cluster outline with a spare flop of its domain."
set format "%-10s %10s %10s %8s  %s"
lappend lines [format $format domain registers "max um" ">$reach_um um" "worst register"]
lappend lines [string repeat - 90]
foreach domain $domains {
  set distances {}
  dict for {inst entry} $register_reach {
    if {[lindex $entry 0] == $domain} {
      lappend distances $inst [lindex $entry 1]
    }
  }
  if {[llength $distances] == 0} {
    lappend lines [format $format $domain 0 - 0 "(no registers)"]
    continue
  }
  lassign [reach_figures $distances] count maximum p99 beyond worst
  lappend lines [format $format $domain $count [format %.3f [um $maximum]] $beyond \
    "[$worst getName] at [location $worst]"]
}
lappend lines "registers outside both domains: [llength $unclocked][expr {[llength $unclocked] ? ", such as [lindex $unclocked 0]" : ""}]"
lappend lines ""

lappend lines "REACH BY FENCE"
if {[llength $fences] == 0} {
  lappend lines "$level has no regions, so every cell is in the tables above."
} else {
  lappend lines "Cells and registers that are members of each fence's group."
  set format "%-24s %6s %9s %9s %7s %6s %9s %7s"
  lappend lines [format $format fence cells "max um" "p99 um" ">$reach_um" regs "max um" ">$reach_um"]
  lappend lines [string repeat - 85]
  set worst_lines {}
  foreach fence [lsort -index 0 $fences] {
    lassign $fence name group
    set distances {}
    set register_distances {}
    foreach inst [$group getInsts] {
      if {[dict exists $cell_reach $inst]} {
        lappend distances $inst [dict get $cell_reach $inst]
      }
      if {[dict exists $register_reach $inst]} {
        lappend register_distances $inst [lindex [dict get $register_reach $inst] 1]
      }
    }
    if {[llength $distances] == 0} {
      lappend lines [format $format $name 0 - - 0 0 - 0]
      continue
    }
    lassign [reach_figures $distances] count maximum p99 beyond worst
    set registers {0 - 0}
    if {[llength $register_distances]} {
      lassign [reach_figures $register_distances] register_total register_max - register_beyond
      set registers [list $register_total [format %.3f [um $register_max]] $register_beyond]
    }
    lappend lines [format $format $name $count [format %.3f [um $maximum]] [format %.3f [um $p99]] $beyond \
      {*}$registers]
    lappend worst_lines "worst in $name: [$worst getName] at [location $worst], [format %.3f [um $maximum]] um"
  }
  lappend lines {*}$worst_lines
}
lappend lines ""

# CONFIGURATION BLOCK
# Spares within the reach limit of any read-data register, centre to centre
set target_missed 0
lappend lines "CONFIGURATION BLOCK"
if {$::env(SPARE_REPORT_CONFIG) == ""} {
  lappend lines "Counted at the top only, where the configuration block is."
} else {
  lassign $::env(SPARE_REPORT_CONFIG) pattern flop_target gate_target
  set registers {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend registers [centre $inst]
    }
  }
  if {[llength $registers] == 0} {
    fail config "no register of $level matches $pattern"
  }
  set near_flops 0
  set near_gates 0
  foreach spare $spares {
    lassign $spare inst function domain
    if {$function == "tie_lo" || ($function == "flop" && $domain != "core_clk")} {
      continue
    }
    lassign [centre $inst] x y
    foreach register $registers {
      lassign $register rx ry
      if {abs($x - $rx) + abs($y - $ry) <= $reach} {
        if {$function == "flop"} {
          incr near_flops
        } else {
          incr near_gates
        }
        break
      }
    }
  }
  set format "%-26s %7s %7s  %s"
  lappend lines "Spares within $reach_um um of the [llength $registers] registers $pattern"
  lappend lines [format $format spares count target result]
  lappend lines [string repeat - 52]
  foreach {label count target} [list "core_clk flops" $near_flops $flop_target "gates (no ties, no flops)" \
      $near_gates $gate_target] {
    lappend lines [format $format $label $count ">= $target" [expr {$count >= $target ? "met" : "MISSED"}]]
    if {$count < $target} {
      set target_missed 1
    }
  }
}
lappend lines ""

# UTILIZATION
# The stage report's rules: taps, fill and decaps are no cells, and taps count towards utilization.
set cells 0
set cell_area 0
set tap_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight]}]
  switch [cell_kind $master] {
    macro {incr macro_area $area}
    tap {incr tap_area $area}
    cell {
      incr cells
      incr cell_area $area
    }
  }
}
set core_area [expr {[$core dx] * [$core dy]}]
set spare_count [llength $spares]
lappend lines "UTILIZATION"
lappend lines "As the stage report counts: cell area leaves out taps, fill and decaps, and utilization is"
lappend lines "(cell area + tap area + macro area) / core area. Macros include the partition copies at the top."
set format "%-16s %8s %14s %12s %12s"
lappend lines [format $format "" cells "cell area um2" "taps um2" "utilization"]
lappend lines [string repeat - 66]
foreach {label count area} [list "with spares" $cells $cell_area "without spares" \
    [expr {$cells - $spare_count}] [expr {$cell_area - $spare_area}]] {
  lappend lines [format $format $label $count [format %.3f [um2 $area]] [format %.3f [um2 $tap_area]] \
    [format %.2f%% [expr {100.0 * ($area + $tap_area + $macro_area) / $core_area}]]]
}
lappend lines [format "macro area %.3f um2, core area %.3f um2, spares %d cells, %.3f um2" \
  [um2 $macro_area] [um2 $core_area] $spare_count [um2 $spare_area]]

# The flow's own figures of 6_final must agree, where they are found.
set figures $::env(SPARE_REPORT_FIGURES)
if {$figures == "" || ![file isfile $figures]} {
  lappend lines "check: no stage report of 6_final at '$figures', so only the database is read"
} else {
  set channel [open $figures]
  set text [read $channel]
  close $channel
  if {![regexp -line {^cells (\d+) .*cell area ([0-9.]+) um2, macros ([0-9.]+) um2, utilization ([0-9.]+)%} \
      $text -> flow_cells flow_area flow_macros flow_utilization]} {
    fail utilization "no line of cells, cell area, macros and utilization in $figures"
  }
  set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
  if {$flow_cells != $cells || abs($flow_area - [um2 $cell_area]) > 0.05
      || abs($flow_macros - [um2 $macro_area]) > 0.05 || abs($flow_utilization - $utilization) > 0.05} {
    fail utilization [format "%s gives %d cells, %.1f um2, macros %.1f um2, %.1f%%; the database %d, %.1f, %.1f, %.2f%%" \
      $figures $flow_cells $flow_area $flow_macros $flow_utilization $cells [um2 $cell_area] [um2 $macro_area] $utilization]
  }
  lappend lines "check: the stage report $figures gives the same, $flow_cells cells, $flow_area um2, $flow_utilization%"
}
lappend lines ""

# CLOCK POWER
# Typical corner, routed parasitics and the final constraints. The constraints' input drivers name
# the slow library, so a copy takes them from the typical one. Every input but the clocks is held
# still, and the flops' D is tied low, so the flops draw only what their clock pins do.
foreach lib $::env(SPARE_REPORT_LIBS) {
  if {[catch {read_liberty $lib} message]} {
    fail power "Liberty $lib does not read: $message"
  }
}
set sdc_copy [file rootname $output].sdc
set channel [open $::env(SPARE_REPORT_SDC)]
set text [read $channel]
close $channel
set channel [open $sdc_copy w]
foreach line [split $text "\n"] {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    regsub -all {_SS_} $line {_TT_} line
  }
  puts $channel $line
}
close $channel
if {[catch {read_sdc $sdc_copy} message]} {
  fail power "the final constraints do not read: $message"
}
if {[catch {read_spef $::env(SPARE_REPORT_SPEF)} message]} {
  fail power "$::env(SPARE_REPORT_SPEF) does not read: $message"
}
set_propagated_clock [all_clocks]
set_power_activity -input -activity 0

# Supply voltage of the first library
set voltage ""
set lib [lindex $::env(SPARE_REPORT_LIBS) 0]
set channel [open $lib]
if {[string match *.gz $lib]} {
  zlib push gunzip $channel
}
while {[gets $channel line] >= 0} {
  if {[regexp {voltage_map\s*\(\s*VDD\s*,\s*([0-9.]+)\s*\)} $line -> voltage]
      || [regexp {nom_voltage\s*:\s*([0-9.]+)} $line -> voltage]} {
    break
  }
}
close $channel
if {$voltage == ""} {
  fail power "no supply voltage in $lib"
}

set flop_names {}
set clock_share 0.0
set pin_caps {}
foreach spare $spares {
  lassign $spare inst function domain
  if {$function != "flop"} {
    continue
  }
  lappend flop_names [$inst getName]
  set period ""
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_full_name $source] == $domain} {
        set period [sta::time_ui_sta [get_property $clock period]]
      }
    }
  }
  if {$period == "" || $period <= 0} {
    fail power "no clock of the final constraints has the source $domain"
  }
  set port [get_property [get_pins [$inst getName]/CLK] liberty_port]
  if {$port == ""} {
    fail power "[$inst getName]/CLK has no Liberty pin"
  }
  set capacitance [sta::capacitance_ui_sta [get_property $port capacitance]]
  dict set pin_caps $capacitance 1
  set clock_share [expr {$clock_share + $capacitance * $voltage * $voltage / $period}]
}

set power_file [file rootname $output]_power.txt
report_power -instances [get_cells $flop_names] -digits 4 > $power_file
set channel [open $power_file]
set power_text [read $channel]
close $channel
set power [dict create internal 0.0 switching 0.0 leakage 0.0 total 0.0]
set read 0
foreach line [split $power_text "\n"] {
  if {[regexp {^\s*([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+(spare_\S+)\s*$} $line \
      -> internal switching leakage total name]} {
    foreach field {internal switching leakage total} {
      dict set power $field [expr {[dict get $power $field] + [set $field]}]
    }
    incr read
  }
}
if {$read != [llength $flop_names]} {
  fail power "report_power listed $read of the [llength $flop_names] spare flops (see $power_file)"
}

lappend lines "CLOCK POWER OF THE SPARE FLOPS"
lappend lines "Typical corner at $voltage V, from [file tail $::env(SPARE_REPORT_SPEF)] and [file tail $::env(SPARE_REPORT_SDC)];"
lappend lines "clocks toggle at their period, every other input is held, D is tied low."
set format "%-38s %12s"
lappend lines [format $format "[llength $flop_names] spare flops" mW]
lappend lines [string repeat - 51]
foreach field {internal switching leakage total} {
  lappend lines [format $format $field [format %.6f [expr {[dict get $power $field] * 1e3}]]]
}
lappend lines [format $format "clock net share (estimate)" [format %.6f [expr {$clock_share * 1e3}]]]
lappend lines "The clock net share is the CLK pin capacitance ([join [lmap c [dict keys $pin_caps] {format %.3f [expr {$c * 1e15}]}] {, }] fF)"
lappend lines "times V^2 f, which the clock drivers draw and report_power books to them, not to the flops."
lappend lines ""
lappend lines [expr {$target_missed ? "SPARE REPORT DONE: the configuration block misses its target" : "SPARE REPORT DONE"}]

# SPARE LIST
set channel [open $spare_list.part w]
puts $channel [join {instance cell function clock x_um y_um orient} "\t"]
foreach spare [lsort -index 0 -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $spares] {
  lassign $spare inst function domain
  lassign [$inst getLocation] x y
  puts $channel [join [list [$inst getName] [[$inst getMaster] getName] $function \
    [expr {$domain == "" ? "-" : $domain}] [format %.3f [um $x]] [format %.3f [um $y]] [$inst getOrient]] "\t"]
}
close $channel

set channel [open $output.part w]
puts $channel [join $lines "\n"]
close $channel
file rename -force $spare_list.part $spare_list
file rename -force $output.part $output
puts [join $lines "\n"]
