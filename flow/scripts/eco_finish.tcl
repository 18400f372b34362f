source $::env(SCRIPTS_DIR)/util.tcl

set start $::env(ECO_START)
set work $::env(ECO_WORK)
set out $::env(ECO_RESULTS)
file mkdir $out

proc read_lines {name} {
  set file [open $name]
  set lines [split [read $file] "\n"]
  close $file
  return $lines
}

# Entries of a DEF's NETS section by net name, as lines
proc net_entries {lines} {
  set entries [dict create]
  set inside 0
  set name ""
  foreach line $lines {
    if {[regexp {^NETS } $line]} {
      set inside 1
    } elseif {[regexp {^END NETS} $line]} {
      break
    } elseif {$inside} {
      if {[regexp {^\s*- (\S+)} $line -> name]} {
        dict set entries $name {}
      }
      if {$name ne ""} {
        dict lappend entries $name $line
      }
    }
  }
  return $entries
}

set changed {}
foreach name [read_lines $work/changed_nets.txt] {
  if {$name ne ""} {
    lappend changed $name
  }
}

# SPLICE
# The changed nets take their wiring from the routed scratch design, and every other net keeps the
# patched design's, which is the start's.
set patched [read_lines $work/patched.def]
set routed [dict create]
if {[llength $changed] > 0} {
  set scratch [net_entries [read_lines $work/routed.def]]
  foreach name $changed {
    if {![dict exists $scratch $name]} {
      utl::error FLW 950 "ECO: net $name is missing from the routed scratch design"
    }
    dict set routed $name [dict get $scratch $name]
  }
}
set spliced [open $work/spliced.def w]
set inside 0
set skipping 0
foreach line $patched {
  if {[regexp {^NETS } $line]} {
    set inside 1
  } elseif {[regexp {^END NETS} $line]} {
    set inside 0
    set skipping 0
  } elseif {$inside && [regexp {^\s*- (\S+)} $line -> name]} {
    set skipping [dict exists $routed $name]
    if {$skipping} {
      puts $spliced [join [dict get $routed $name] "\n"]
    }
  }
  if {!$skipping} {
    puts $spliced $line
  }
}
close $spliced

# ECO DESIGN
# The patched database keeps every held net's wires as the router left them, so their parasitics
# stay those of the start. Only the changed nets take the scratch design's wiring, encoded from
# the spliced DEF's lines.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $work/patched.odb
read_sdc $start/6_final.sdc
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]

set scale 1
foreach line $patched {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
    set scale [expr {[$block getDbUnitsPerMicron] / $units}]
    break
  }
}

proc via_named {name} {
  set via [[$::db getTech] findVia $name]
  if {$via ne "NULL"} {
    return [list addTechVia $via]
  }
  set via [$::block findVia $name]
  if {$via eq "NULL"} {
    utl::error FLW 953 "ECO: no via $name"
  }
  return [list addVia $via]
}

# Paths of a DEF net entry: ROUTED or NEW, a layer, TAPER where a net of a non-default rule takes
# the default width, points with * for the coordinate before, vias by name and RECT patches
# relative to the last point
proc encode_wire {net lines} {
  set tokens [regexp -all -inline {\S+} [join $lines " "]]
  set index [lsearch -exact $tokens ROUTED]
  if {$index < 0} {
    return
  }
  set rule NULL
  set named [lsearch -exact $tokens NONDEFAULTRULE]
  if {$named >= 0} {
    set rule [$::block findNonDefaultRule [lindex $tokens [expr {$named + 1}]]]
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set x 0
  set y 0
  while {$index < [llength $tokens]} {
    set token [lindex $tokens $index]
    incr index
    switch -- $token {
      ROUTED - NEW {
        set layer [[$::db getTech] findLayer [lindex $tokens $index]]
        incr index
        if {[lindex $tokens $index] eq "TAPER"} {
          incr index
          $encoder newPath $layer ROUTED
        } elseif {$rule ne "NULL"} {
          $encoder newPath $layer ROUTED [$rule getLayerRule $layer]
        } else {
          $encoder newPath $layer ROUTED
        }
      }
      ( {
        set close [lsearch -start $index $tokens )]
        set values [lrange $tokens $index [expr {$close - 1}]]
        set index [expr {$close + 1}]
        if {[lindex $values 0] ne "*"} {
          set x [expr {[lindex $values 0] * $::scale}]
        }
        if {[lindex $values 1] ne "*"} {
          set y [expr {[lindex $values 1] * $::scale}]
        }
        if {[llength $values] > 2} {
          $encoder addPoint $x $y [expr {[lindex $values 2] * $::scale}]
        } else {
          $encoder addPoint $x $y
        }
      }
      RECT {
        lassign [lrange $tokens [expr {$index + 1}] [expr {$index + 4}]] x0 y0 x1 y1
        set index [expr {$index + 6}]
        $encoder addRect [expr {$x0 * $::scale}] [expr {$y0 * $::scale}] [expr {$x1 * $::scale}] \
          [expr {$y1 * $::scale}]
      }
      + - ; {
        break
      }
      default {
        lassign [via_named $token] method via
        $encoder $method $via
      }
    }
  }
  $encoder end
}

dict for {name lines} $routed {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  encode_wire $net $lines
}

# DESIGN RULES
# Opens stop the extraction further down.
set report $work/final_drc.rpt
drt::check_drc -output_file $report
set violations 0
if {[file exists $report]} {
  foreach line [read_lines $report] {
    if {[string match "*violation type*" $line]} {
      incr violations
    }
  }
}
if {$violations > 0} {
  utl::error FLW 952 "ECO: $violations design rule violations, see $report"
}

# RESULTS
orfs_write_db $out/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $out/6_final.def
write_verilog $out/6_final.v -remove_cells [find_physical_only_masters]
file copy -force $start/6_final.sdc $out/6_final.sdc

# Every other net must read as in the start's DEF, and the changed ones as routed in the scratch
# design.
set start_entries [net_entries [read_lines $start/6_final.def]]
set written [net_entries [read_lines $out/6_final.def]]
set moved {}
set differing {}
dict for {name lines} $written {
  if {$name in $changed} {
    if {[dict get $routed $name] ne $lines} {
      lappend differing $name
    }
  } elseif {![dict exists $start_entries $name] || [dict get $start_entries $name] ne $lines} {
    lappend moved $name
  }
}

# PARASITICS AND SLACK AFTER
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/6_final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $out/6_final.spef
}
set slack_after {}
foreach corner $::env(CORNERS) {
  lappend slack_after [format "%s setup %.1f hold %.1f" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# FIGURES
set start_cells [dict create]
foreach line [read_lines $work/start_cells.txt] {
  if {$line ne ""} {
    lassign [split $line " "] name master
    dict set start_cells $name $master
  }
}
set added 0
set resized 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    incr added
  } else {
    incr kept
    if {[dict get $start_cells $name] ne [[$inst getMaster] getName]} {
      incr resized
    }
  }
}
set removed [expr {[dict size $start_cells] - $kept}]

set figures [open $out/eco_figures.txt w]
puts $figures "patch [file normalize $::env(ECO_PATCH)]"
foreach line [read_lines $work/slack_before.txt] {
  if {$line ne ""} {
    puts $figures "slack before $line"
  }
}
foreach line $slack_after {
  puts $figures "slack after $line"
}
if {[file exists $work/route_figures.txt]} {
  foreach line [read_lines $work/route_figures.txt] {
    if {$line ne ""} {
      puts $figures $line
    }
  }
} else {
  puts $figures "nets rerouted 0"
}
puts $figures "nets changed [llength $changed]"
puts $figures "other nets moved [llength $moved]"
puts $figures "rerouted nets unlike the scratch route [llength $differing]"
puts $figures "cells added $added"
puts $figures "cells removed $removed"
puts $figures "cells resized $resized"
close $figures
file copy -force $work/edits.txt $out/eco_edits.txt
foreach line [read_lines $out/eco_figures.txt] {
  if {$line ne ""} {
    utl::report "ECO: $line"
  }
}

if {[llength $moved] > 0 || [llength $differing] > 0} {
  utl::error FLW 951 "ECO: [llength $moved] held nets differ from the start and [llength $differing]\
 rerouted nets from the scratch route, such as [lrange [concat $moved $differing] 0 2]"
}
utl::report "ECO: finish done"
