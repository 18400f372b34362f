# SPARE CELLS
# Clusters of spare gates and scan flops for metal-only fixes: those that the strips and placement
# boxes ask for, and then as few as cover every row within SPARE_REACH. Every cluster is placed
# FIXED on free sites of the rows, wholly inside one fence or outside all of them. The clusters of a
# fence join its group. A cluster's inputs are tied low by its own tie cell.
# The flow sources this file inside a procedure, and the procedures below share these names.
global db block dbu core site row_height vt kinds rows_at taken keepouts fences strips offsets \
  clusters reach scan_en samples open buckets bucket candidates pitch half_width half_height step
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set first_row [lindex [$block getRows] 0]
set site [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# CLUSTER KINDS
# A kind is its cells in the order they are laid, and the widest row it may take. Flops are written
# as CLOCK:flop, and take that clock port's net.
set vt $::env(SPARE_VT)
dict set kinds full cells [list \
  core_clk:flop:SDFHx1 tie_lo:TIELOx1 inv:INVx2 inv:INVx2 nand2:NAND2x1 nor2:NOR2x1 aoi21:AOI21x1 \
  oai21:OAI21x1 aoi22:AOI22x1 oai22:OAI22x1 xor2:XOR2x2 buf:BUFx4f]
dict set kinds full width 3.1
dict set kinds strip cells [list \
  tie_lo:TIELOx1 inv:INVx2 inv:INVx2 nand2:NAND2x1 nor2:NOR2x1 buf:BUFx4f buf:BUFx4f]
dict set kinds strip width 1.3
dict set kinds config cells [list \
  core_clk:flop:SDFHx1 core_clk:flop:SDFHx1 tie_lo:TIELOx1 core_clk:flop:SDFHx1 core_clk:flop:SDFHx1 \
  inv:INVx2 inv:INVx2 nand2:NAND2x1 nand2:NAND2x1 nor2:NOR2x1 nor2:NOR2x1 \
  aoi21:AOI21x1 oai21:OAI21x1 aoi22:AOI22x1 oai22:OAI22x1 xor2:XOR2x2 buf:BUFx4f]
dict set kinds config width 3.1
dict set kinds axi cells [list \
  axi_clk:flop:SDFHx1 tie_lo:TIELOx1 axi_clk:flop:SDFHx1 inv:INVx2 \
  inv:INVx2 nand2:NAND2x1 nand2:NAND2x1 nor2:NOR2x1 nor2:NOR2x1 \
  aoi21:AOI21x1 oai21:OAI21x1 aoi22:AOI22x1 oai22:OAI22x1 xor2:XOR2x2 buf:BUFx4f]
dict set kinds axi width 2.7

# A flop without a clock named takes the level's core clock.
proc cell_parts {entry} {
  set parts [split $entry :]
  if {[llength $parts] == 2} {
    set parts [list core_clk {*}$parts]
  } elseif {[llength $parts] == 1} {
    set parts [list "" {*}$parts]
  }
  return $parts
}

# Rows of cells of a kind, each row a list of entries that fits the kind's width
proc kind_rows {kind} {
  global kinds db vt site
  set limit [expr {round([dict get $kinds $kind width] * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set rows {}
  set row {}
  set used 0
  foreach entry [dict get $kinds $kind cells] {
    set master [$db findMaster [lindex [split $entry :] end]_ASAP7_75t_$vt]
    if {$master == "NULL"} {
      utl::error FLW 971 "No spare cell [lindex [split $entry :] end] in $vt"
    }
    set width [$master getWidth]
    if {$used > 0 && $used + $width > $limit} {
      lappend rows $row
      set row {}
      set used 0
    }
    lappend row [list $entry $master]
    incr used $width
  }
  lappend rows $row
  return $rows
}

# OBSTACLES
# Every placed cell so far (taps, end caps and macros) and the hard blockages. Rows are found by
# their lower edge, each as its pieces between macros.
set rows_at [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken [dict create]
proc take {y x_min x_max} {
  global taken
  dict lappend taken $y [list $x_min $x_max]
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    take $y [$box xMin] [$box xMax]
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  for {set y [expr {[$box yMin] - ([$box yMin] - [$core yMin]) % $row_height}]} {$y < [$box yMax]} {incr y $row_height} {
    take $y [$box xMin] [$box xMax]
  }
}

# Keep-outs around pins whose registers stand beside them, on the level's ports and on its copies' pins
set keepouts {}
set reach_out [expr {round($::env(SPARE_KEEPOUT) * $dbu)}]
foreach pattern $::env(SPARE_KEEPOUT_PINS) {
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend pins [$bterm getBBox]
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![[$inst getMaster] isCore]} {
      foreach iterm [$inst getITerms] {
        if {[string match $pattern [[$iterm getMTerm] getName]]} {
          lappend pins [$iterm getBBox]
        }
      }
    }
  }
  foreach box $pins {
    lappend keepouts [list [expr {[$box xMin] - $reach_out}] [expr {[$box yMin] - $reach_out}] \
      [expr {[$box xMax] + $reach_out}] [expr {[$box yMax] + $reach_out}]]
  }
}

# FENCES
# Each fence box with its group. A strip is the core beside the copies at the west and east edges,
# which the top fences only before global placement (top_global_place.tcl), so it is found here from
# the copies (PDN_PARTITIONS).
set fences {}
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach box [$region getBoundaries] {
      lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
    }
  }
}
set strips {}
set copies_west [$core xMax]
set copies_east [$core xMin]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [info exists ::env(PDN_PARTITIONS)] && [$master getName] in $::env(PDN_PARTITIONS)} {
    set copies_west [expr {min($copies_west, [[$inst getBBox] xMin])}]
    set copies_east [expr {max($copies_east, [[$inst getBBox] xMax])}]
  }
}
if {$copies_west < $copies_east} {
  lappend strips [list [$core xMin] [$core yMin] $copies_west [$core yMax]]
  lappend strips [list $copies_east [$core yMin] [$core xMax] [$core yMax]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}
proc contains {outer inner} {
  lassign $outer ax0 ay0 ax1 ay1
  lassign $inner bx0 by0 bx1 by1
  return [expr {$bx0 >= $ax0 && $bx1 <= $ax1 && $by0 >= $ay0 && $by1 <= $ay1}]
}

# The fence group that a box lies in, "" outside every fence, or NULL where it straddles an edge
proc fence_of {box} {
  global fences
  set found ""
  foreach fence $fences {
    if {[contains [lrange $fence 0 3] $box]} {
      set found [lindex $fence 4]
    } elseif {[overlaps [lrange $fence 0 3] $box]} {
      return NULL
    }
  }
  return $found
}

proc in_strip {x y} {
  global strips
  foreach strip $strips {
    lassign $strip x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# SITES
# Lower left corner of a free spot for a kind's rows that starts in the row at y, at x or as near as
# the search allows, or an empty list
proc row_free {y x_min x_max} {
  global rows_at taken
  if {![dict exists $rows_at $y]} {
    return 0
  }
  set inside 0
  foreach piece [dict get $rows_at $y] {
    if {$x_min >= [lindex $piece 0] && $x_max <= [lindex $piece 1]} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      if {$x_min < [lindex $span 1] && [lindex $span 0] < $x_max} {
        return 0
      }
    }
  }
  return 1
}

proc spot_free {kind kind_rows x y} {
  global row_height keepouts strips
  set top [expr {$y + [llength $kind_rows] * $row_height}]
  set right $x
  set index 0
  foreach row $kind_rows {
    set width 0
    foreach cell $row {
      incr width [[lindex $cell 1] getWidth]
    }
    set right [expr {max($right, $x + $width)}]
    if {![row_free [expr {$y + $index * $row_height}] $x [expr {$x + $width}]]} {
      return 0
    }
    incr index
  }
  set box [list $x $y $right $top]
  foreach keepout $keepouts {
    if {[overlaps $keepout $box]} {
      return 0
    }
  }
  if {[fence_of $box] == "NULL"} {
    return 0
  }
  # Strip clusters stand wholly in a strip, and the others wholly outside
  set in_strip 0
  foreach strip $strips {
    if {[contains $strip $box]} {
      set in_strip 1
    } elseif {[overlaps $strip $box]} {
      return 0
    }
  }
  return [expr {$in_strip == ($kind == "strip")}]
}

# Offsets from a wanted spot, nearest first
set offsets {}
set steps_x [expr {int($::env(SPARE_SEARCH) * $dbu / $site)}]
set steps_y [expr {int($::env(SPARE_SEARCH) * $dbu / $row_height)}]
for {set dy -$steps_y} {$dy <= $steps_y} {incr dy} {
  for {set dx -$steps_x} {$dx <= $steps_x} {incr dx} {
    lappend offsets [list [expr {abs($dx) * $site + abs($dy) * $row_height}] $dx $dy]
  }
}
set offsets [lsort -integer -index 0 $offsets]

proc find_spot {kind kind_rows x y} {
  global core site row_height offsets
  set base_y [expr {[$core yMin] + round(double($y - [$core yMin]) / $row_height) * $row_height}]
  set base_x [expr {[$core xMin] + round(double($x - [$core xMin]) / $site) * $site}]
  foreach offset $offsets {
    lassign $offset cost dx dy
    set cx [expr {$base_x + $dx * $site}]
    set cy [expr {$base_y + $dy * $row_height}]
    if {[spot_free $kind $kind_rows $cx $cy]} {
      return [list $cx $cy]
    }
  }
  return {}
}

# PLACEMENT
set scan_en [[$block findBTerm scan_en] getNet]
set tie_inputs {}
set clusters {}
proc place_cluster {kind x y} {
  global block kinds row_height site scan_en clusters core fences
  set kind_rows [kind_rows $kind]
  set spot [find_spot $kind $kind_rows $x $y]
  if {$spot == {}} {
    return 0
  }
  lassign $spot x y
  set row_index [expr {($y - [$core yMin]) / $row_height}]
  set column [expr {($x - [$core xMin]) / $site}]
  set prefix [format "spare_r%03d_c%04d" $row_index $column]
  set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
  set right $x
  set cells {}
  set count [dict create]
  set index 0
  foreach row $kind_rows {
    set cy [expr {$y + $index * $row_height}]
    set cx $x
    set orient [lindex [lindex [dict get $::rows_at $cy] 0] 2]
    foreach cell $row {
      lassign $cell entry master
      lassign [cell_parts $entry] clock function
      dict incr count $function
      set inst [odb::dbInst_create $block $master ${prefix}_${function}_[expr {[dict get $count $function] - 1}]]
      $inst setOrient $orient
      $inst setLocation $cx $cy
      $inst setPlacementStatus FIRM
      take $cy $cx [expr {$cx + [$master getWidth]}]
      incr cx [$master getWidth]
      lappend cells $inst $function $clock
    }
    set right [expr {max($right, $cx)}]
    incr index
  }
  foreach {inst function clock} $cells {
    if {$function == "tie_lo"} {
      [$inst findITerm L] connect $tie_net
    }
    if {$function == "flop"} {
      [$inst findITerm CLK] connect [[$block findBTerm $clock] getNet]
      [$inst findITerm SE] connect $scan_en
      [$inst findITerm D] connect $tie_net
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    $inst setDoNotTouch 1
  }
  $tie_net setDoNotTouch 1
  set box [list $x $y $right [expr {$y + [llength $kind_rows] * $row_height}]]
  set group [fence_of $box]
  if {$group != ""} {
    foreach {inst function clock} $cells {
      $group addInst $inst
    }
  }
  set top [expr {$y + [llength $kind_rows] * $row_height}]
  lappend clusters [list $prefix $kind [expr {($x + $right) / 2}] [expr {($y + $top) / 2}] \
    [expr {$group == "" ? "" : [$group getName]}] [expr {($right - $x) / 2}] [expr {($top - $y) / 2}]]
  return 1
}

# STRIPS
# Buffers, inverters and simple gates only, centred in the strip and spread evenly along it, at most
# SPARE_STRIP_PITCH apart
set strip_pitch [expr {$::env(SPARE_STRIP_PITCH) * $dbu}]
foreach strip $strips {
  lassign $strip x0 y0 x1 y1
  set width [dict get $kinds strip width]
  set count [expr {int(ceil(($y1 - $y0) / $strip_pitch))}]
  for {set index 0} {$index < $count} {incr index} {
    set y [expr {$y0 + round(($index + 0.5) * ($y1 - $y0) / $count)}]
    if {![place_cluster strip [expr {($x0 + $x1) / 2 - round($width * $dbu / 2)}] $y]} {
      utl::error FLW 972 "No room for a spare cluster in the strip at [microns $y] um"
    }
  }
}

# CLOCK DOMAINS
# Clusters of other kinds where a named placement box asks for them: SPARE_BOXES holds a region's
# name, the kind and the number of clusters, spread along the box's width at its mid-height.
foreach {region_name kind number} $::env(SPARE_BOXES) {
  set region [$block findRegion $region_name]
  if {$region == "NULL"} {
    utl::error FLW 973 "No region $region_name for spare clusters"
  }
  set box [lindex [$region getBoundaries] 0]
  for {set index 0} {$index < $number} {incr index} {
    set x [expr {[$box xMin] + ([$box dx] * (2 * $index + 1)) / (2 * $number) - round(1.35 * $dbu)}]
    if {![place_cluster $kind $x [expr {([$box yMin] + [$box yMax]) / 2}]]} {
      utl::error FLW 974 "No room for spare cluster $index in $region_name"
    }
  }
}

# SAMPLES
# The rows are sampled every SPARE_SAMPLE um along them and across them. A sample counts as reached
# within SPARE_REACH less SPARE_CELL_MARGIN of a cluster's outline, which allows for the spacing of
# the samples and the size of a cell.
set reach [expr {round(($::env(SPARE_REACH) - $::env(SPARE_CELL_MARGIN)) * $dbu)}]
set step [expr {round($::env(SPARE_SAMPLE) * $dbu)}]
set bucket [expr {$reach + round(2.0 * $dbu)}]

# Manhattan distance from a point to a box given by its centre and half sizes
proc box_distance {x y cx cy half_x half_y} {
  return [expr {max(0, abs($x - $cx) - $half_x) + max(0, abs($y - $cy) - $half_y)}]
}
# An AXI cluster holds no core-clock flop, so it reaches no sample: in t34 two configuration
# registers by the AXI slave's box stood 12.7 um from the nearest core-clock spare flop.
proc reaches {cluster x y} {
  global reach
  if {[lindex $cluster 1] == "axi" || ([lindex $cluster 1] == "strip" && ![in_strip $x $y])} {
    return 0
  }
  lassign $cluster name kind cx cy group half_x half_y
  return [expr {[box_distance $x $y $cx $cy $half_x $half_y] <= $reach}]
}

set samples {}
set candidate_samples {}
set open [dict create]
set buckets [dict create]
dict for {y pieces} $rows_at {
  set sample_y [expr {$y + $row_height / 2}]
  if {($sample_y - [$core yMin]) % $step >= $row_height} {
    continue
  }
  foreach piece $pieces {
    lassign $piece x_min x_max
    for {set x [expr {$x_min + $step / 2}]} {$x < $x_max} {incr x $step} {
      set near 0
      foreach cluster $clusters {
        if {[reaches $cluster $x $sample_y]} {
          set near 1
          break
        }
      }
      if {$near} {
        continue
      }
      set index [llength $samples]
      if {(($x - $x_min) / $step) % $::env(SPARE_CANDIDATE_STEP) == 0 \
          && (($sample_y - [$core yMin]) / $step) % $::env(SPARE_CANDIDATE_STEP) == 0} {
        lappend candidate_samples $index
      }
      lappend samples [list $x $sample_y]
      dict set open $index 1
      dict lappend buckets "[expr {$x / $bucket}] [expr {$sample_y / $bucket}]" $index
    }
  }
}

# Open samples within reach of a cluster's outline, by its centre and half sizes
proc open_near {x y half_x half_y} {
  global samples open buckets bucket reach
  set near {}
  set bx [expr {$x / $bucket}]
  set by [expr {$y / $bucket}]
  for {set i [expr {$bx - 1}]} {$i <= $bx + 1} {incr i} {
    for {set j [expr {$by - 1}]} {$j <= $by + 1} {incr j} {
      if {![dict exists $buckets "$i $j"]} {
        continue
      }
      foreach index [dict get $buckets "$i $j"] {
        if {![dict exists $open $index]} {
          continue
        }
        lassign [lindex $samples $index] sx sy
        if {[box_distance $sx $sy $x $y $half_x $half_y] <= $reach} {
          lappend near $index
        }
      }
    }
  }
  return $near
}

# LATTICE
# A staggered lattice of row pitch P and column pitch 2P, alternate rows offset by P, brings every
# point within P of a lattice point (Manhattan). P is the reach to a cluster's outline and half its
# height, in whole rows. Of SPARE_PHASES x
# SPARE_PHASES shifts of the lattice, the one is taken whose points on the rows plus the samples left
# open (SPARE_FILL_SAMPLES to a cluster laid later) are fewest.
set half_width [expr {round([dict get $kinds full width] * $dbu / 2)}]
set half_height [expr {[llength [kind_rows full]] * $row_height / 2}]
set pitch [expr {(($reach + $half_height) / $row_height) * $row_height}]
utl::report [format "Spare lattice: rows %.3f um apart, columns %.3f um" [microns $pitch] [microns [expr {2 * $pitch}]]]
proc lattice {x_shift y_shift} {
  global core pitch
  set points {}
  set lattice_row 0
  for {set y [expr {[$core yMin] + $y_shift}]} {$y < [$core yMax]} {incr y $pitch} {
    set offset [expr {$lattice_row % 2 ? $pitch : 0}]
    for {set x [expr {[$core xMin] + $x_shift + $offset}]} {$x < [$core xMax]} {incr x [expr {2 * $pitch}]} {
      if {![in_strip $x $y]} {
        lappend points [list $x $y]
      }
    }
    incr lattice_row
  }
  return $points
}
# The sample nearest a point, if one lies within a cluster's half width and a sample's spacing
proc sample_at {x y} {
  global samples open buckets bucket half_width step
  set bx [expr {$x / $bucket}]
  set by [expr {$y / $bucket}]
  set found ""
  set nearest 0
  for {set i [expr {$bx - 1}]} {$i <= $bx + 1} {incr i} {
    for {set j [expr {$by - 1}]} {$j <= $by + 1} {incr j} {
      if {![dict exists $buckets "$i $j"]} {
        continue
      }
      foreach index [dict get $buckets "$i $j"] {
        lassign [lindex $samples $index] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {abs($sx - $x) <= $half_width && abs($sy - $y) <= $step && ($found == "" || $distance < $nearest)} {
          set found $index
          set nearest $distance
        }
      }
    }
  }
  return $found
}
set best_score ""
for {set i 0} {$i < $::env(SPARE_PHASES)} {incr i} {
  for {set j 0} {$j < $::env(SPARE_PHASES)} {incr j} {
    set x_shift [expr {$i * 2 * $pitch / $::env(SPARE_PHASES)}]
    set y_shift [expr {$j * $pitch / $::env(SPARE_PHASES)}]
    set reached [dict create]
    set points 0
    foreach point [lattice $x_shift $y_shift] {
      set sample [sample_at {*}$point]
      if {$sample == ""} {
        continue
      }
      incr points
      foreach index [open_near {*}[lindex $samples $sample] $half_width $half_height] {
        dict set reached $index 1
      }
    }
    set score [expr {$points + double([dict size $open] - [dict size $reached]) / $::env(SPARE_FILL_SAMPLES)}]
    if {$best_score == "" || $score < $best_score} {
      set best_score $score
      set best_shift [list $x_shift $y_shift]
    }
  }
}
set laid 0
foreach point [lattice {*}$best_shift] {
  set sample [sample_at {*}$point]
  if {$sample == ""} {
    continue
  }
  lassign [lindex $samples $sample] x y
  if {![place_cluster full [expr {$x - $half_width}] [expr {$y - $half_height}]]} {
    continue
  }
  lassign [lrange [lindex $clusters end] 2 6] cx cy group half_x half_y
  foreach index [open_near $cx $cy $half_x $half_y] {
    dict unset open $index
  }
  incr laid
}

# FILL
# Candidate centres are every SPARE_CANDIDATE_STEP-th sample along and across the rows, and each
# cluster goes where it reaches the most open samples. Counts only fall as clusters are laid, so a
# candidate whose fresh count still heads the list is the best one.
set candidates {}
foreach index $candidate_samples {
  lassign [lindex $samples $index] x y
  set count [llength [open_near $x $y $half_width $half_height]]
  if {$count > 0} {
    lappend candidates [list $count $x $y]
  }
}
set candidates [lsort -integer -decreasing -index 0 $candidates]
set covered 0
while {[dict size $open] > 0 && [llength $candidates] > 0} {
  lassign [lindex $candidates 0] count x y
  set candidates [lreplace $candidates 0 0]
  set fresh [llength [open_near $x $y $half_width $half_height]]
  if {$fresh < $count} {
    if {$fresh > 0} {
      set position [lsearch -integer -decreasing -index 0 -bisect $candidates $fresh]
      set candidates [linsert $candidates [expr {$position + 1}] [list $fresh $x $y]]
    }
    continue
  }
  if {![place_cluster full [expr {$x - $half_width}] [expr {$y - $half_height}]]} {
    continue
  }
  lassign [lrange [lindex $clusters end] 2 6] cx cy group half_x half_y
  foreach index [open_near $cx $cy $half_x $half_y] {
    dict unset open $index
  }
  incr covered
}
if {[dict size $open] > 0} {
  lassign [lindex $samples [lindex [dict keys $open] 0]] x y
  utl::error FLW 975 "[dict size $open] row samples, the first at [microns $x] [microns $y] um, are out of every spare cluster's reach"
}

# REPORT
set area 0.0
set flops 0
set cells 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    incr cells
    if {[$master isSequential]} {
      incr flops
    }
  }
}
set kinds_placed [dict create]
foreach cluster $clusters {
  dict incr kinds_placed [lindex $cluster 1]
}
utl::report [format "Spare clusters: %d (%s), %d on the lattice and %d to fill; %d cells, %d flops, %.1f um2" \
  [llength $clusters] $kinds_placed $laid $covered $cells $flops $area]
