source [file join [file dirname [info script]] repair.tcl]

# FENCES
# Cells that repair put into a fence join its group when they share a net with one of its members or
# with a port: buffers on the allocator's nets and on the edge ports. Legalization would push them out
# of the fence otherwise. Other cells leave it.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  if {[$group getRegion] == "NULL"} {
    continue
  }
  set members [dict create]
  foreach inst [$group getInsts] {
    dict set members [$inst getName] 1
  }
  set boxes [[$group getRegion] getBoundaries]
  set joined 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getGroup] != "NULL"} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set inside 0
    foreach boundary $boxes {
      if {$x > [$boundary xMin] && $x < [$boundary xMax] && $y > [$boundary yMin] && $y < [$boundary yMax]} {
        set inside 1
      }
    }
    if {!$inside} {
      continue
    }
    set serves 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      if {[llength [$net getBTerms]] > 0} {
        set serves 1
      }
      foreach other [$net getITerms] {
        if {[dict exists $members [[$other getInst] getName]]} {
          set serves 1
        }
      }
    }
    if {$serves} {
      $group addInst $inst
      incr joined
    }
  }
  utl::report "Cells joined to the fence [$group getName] after repair: $joined"
}
