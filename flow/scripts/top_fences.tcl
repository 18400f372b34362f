# FENCES AFTER REPAIR
# Cells that repair adds join no group, and legalization pushes them out of every exclusive fence.
# After each repair at the top:
# - a cell standing inside a fence joins it when it shares a net with one of its members or with a
#   port: buffers on the allocator's nets;
# - a cell whose nets reach nothing but a strip's members, ports and the copies' pins joins that strip
#   wherever it stands, and moves into it at its own height: the hold buffers between a port buffer
#   and a copy's pin, which repair leaves beside the copy, so that legalization would take them to
#   the channel, 30 um and more from their pins.
proc fence_boxes {group} {
  return [[$group getRegion] getBoundaries]
}

proc inside_boxes {boxes x y} {
  foreach boundary $boxes {
    if {$x > [$boundary xMin] && $x < [$boundary xMax] && $y > [$boundary yMin] && $y < [$boundary yMax]} {
      return 1
    }
  }
  return 0
}

proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
      lappend nets $net
    }
  }
  return $nets
}

# The strip whose members alone (besides ports and copies) this cell's nets reach, or ""
proc strip_served {inst strip_of} {
  set strip ""
  foreach net [signal_nets $inst] {
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell == $inst || [[$cell getMaster] isBlock]} {
        continue
      }
      set name [$cell getName]
      if {![dict exists $strip_of $name]} {
        return ""
      }
      if {$strip != "" && $strip != [dict get $strip_of $name]} {
        return ""
      }
      set strip [dict get $strip_of $name]
    }
  }
  return $strip
}

proc join_fences {} {
  set block [ord::get_db_block]
  set strip_of [dict create]
  set fences {}
  foreach group [$block getGroups] {
    if {[$group getRegion] == "NULL"} {
      continue
    }
    lappend fences $group
    if {[string match strip_* [$group getName]]} {
      foreach inst [$group getInsts] {
        dict set strip_of [$inst getName] $group
      }
    }
  }
  set joined [dict create]
  foreach group $fences {
    dict set joined [$group getName] 0
  }

  # Strips first, and again until no cell joins, since hold buffers come in chains.
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || [$inst getGroup] != "NULL"} {
        continue
      }
      set group [strip_served $inst $strip_of]
      if {$group == ""} {
        continue
      }
      set box [lindex [fence_boxes $group] 0]
      set width [[$inst getMaster] getWidth]
      lassign [$inst getLocation] x y
      set x [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
      $inst setLocation $x $y
      $group addInst $inst
      dict set strip_of [$inst getName] $group
      dict incr joined [$group getName]
      set changed 1
    }
  }

  foreach group $fences {
    set members [dict create]
    foreach inst [$group getInsts] {
      dict set members [$inst getName] 1
    }
    set boxes [fence_boxes $group]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || [$inst getGroup] != "NULL"} {
        continue
      }
      set box [$inst getBBox]
      if {![inside_boxes $boxes [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}]]} {
        continue
      }
      set serves 0
      foreach net [signal_nets $inst] {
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
        dict incr joined [$group getName]
      }
    }
  }
  dict for {name count} $joined {
    utl::report "Cells joined to the fence $name after repair: $count"
  }
}
