source [file join [file dirname [info script]] repair.tcl]

source [file join [file dirname [info script]] top_fences.tcl]
join_fences

# TIES
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# The copies' unused feedthrough inputs are tied low, one tie a pin: the east copies' outer inputs in
# the east strip and the west copies' inner inputs at the spine's west side. Global placement leaves
# a tie wherever its one-pin net pulls least, which gathered them at the channel, up to 25 um from
# their pins. Each goes level with its pin, just beside the copy's edge, and detailed placement then
# lines them up in the rows there, which keep 0.54 um from the copies (the floorplan's row halo).
set halo [expr {round(0.54 * $dbu)}]
set moved 0
set rejoined 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] isBlock]} {
        lappend pins $other
      }
    }
  }
  if {[llength $pins] != 1} {
    continue
  }
  set pin [lindex $pins 0]
  set copy [[$pin getInst] getBBox]
  set box [$pin getBBox]
  set width [[$inst getMaster] getWidth]
  if {[$box xMax] >= [$copy xMax]} {
    set x [expr {[$copy xMax] + $halo}]
  } else {
    set x [expr {[$copy xMin] - $halo - $width}]
  }
  set y [expr {([$box yMin] + [$box yMax]) / 2 - [[$inst getMaster] getHeight] / 2}]
  $inst setLocation $x $y
  # Repair after the clock tree took 406 ties out of the strip's fence, and legalization then moved
  # them to the channel. A tie needs no repair.
  $inst setDoNotTouch 1
  incr moved
  # Repair takes some ties out of the strip's fence; one that stands in a fence joins it again.
  if {[$inst getGroup] == "NULL"} {
    foreach group [$block getGroups] {
      if {[$group getRegion] == "NULL"} {
        continue
      }
      foreach boundary [[$group getRegion] getBoundaries] {
        if {$x >= [$boundary xMin] && $x < [$boundary xMax] && $y >= [$boundary yMin] && $y < [$boundary yMax]} {
          $group addInst $inst
          incr rejoined
        }
      }
    }
  }
}
utl::report "Ties placed beside their copies' pins: $moved, of which $rejoined joined a fence again"

# PORT BUFFERS IN THE STRIPS
# Global placement spreads the strips' cells to its target density, which moved the weight bus's
# output buffers up to 47 um from their ports, so that their wires ran along the strip. Each buffer
# goes level with its port, in the strip's outer half, clear of the ties at the inner edge.
set placed 0
foreach group [$block getGroups] {
  if {![string match strip_* [$group getName]]} {
    continue
  }
  set box [lindex [[$group getRegion] getBoundaries] 0]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  foreach inst [$group getInsts] {
    set port "NULL"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && [$net getSigType] ni {POWER GROUND} && [llength [$net getBTerms]] > 0} {
        set port [lindex [$net getBTerms] 0]
      }
    }
    if {$port == "NULL" || [llength [$port getBPins]] == 0} {
      continue
    }
    set pin [[lindex [$port getBPins] 0] getBBox]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2 - [[$inst getMaster] getHeight] / 2}]
    $inst setLocation $middle $y
    incr placed
  }
}
utl::report "Strip cells placed level with their ports: $placed"
