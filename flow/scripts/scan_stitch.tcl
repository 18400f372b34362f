# SCAN CHAINS
# After global placement the scan flops of each clock domain are taken along a serpentine over the
# core, in strips of 5.4 um, and cut into as many chains of equal length as the domain has scan ports.
# Each flop's QN feeds the next flop's SI, so a chain inverts at every stage. Flops with an
# asynchronous reset (the synchronizers) have no scan twin and stay out of every chain.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip [expr {round(5.4 * $dbu)}]
set limit $::env(SCAN_CHAIN_LIMIT)

# Clock port that a clock pin hangs from, through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net != "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver == "NULL"} {
      break
    }
    set inst [$driver getInst]
    set next "NULL"
    foreach input {CLK A} {
      set pin [$inst findITerm $input]
      if {$pin != "NULL"} {
        set next [$pin getNet]
        break
      }
    }
    set net $next
  }
  return ""
}

proc chain_net {block iterm name} {
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Domains and their chain indexes, from SCAN_CHAINS: a clock port, then the indexes of its chains
set chains {}
foreach word $::env(SCAN_CHAINS) {
  if {[string is integer -strict $word]} {
    dict lappend chains $domain $word
  } else {
    set domain $word
    dict set chains $domain {}
  }
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_port [$inst findITerm CLK]]
  if {![dict exists $chains $domain]} {
    utl::error FLW 931 "Scan flop [$inst getName] is clocked from '$domain', which has no chains"
  }
  lassign [$inst getLocation] x y
  set row [expr {$y / $strip}]
  set along [expr {$row % 2 ? -$x : $x}]
  dict lappend flops $domain [list $row $along $inst]
}

dict for {domain indexes} $chains {
  if {![dict exists $flops $domain]} {
    utl::warn FLW 932 "No scan flops in domain $domain"
    continue
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 [dict get $flops $domain]]]
  set total [llength $ordered]
  set count [llength $indexes]
  if {$total > $count * $limit} {
    utl::error FLW 933 "$total scan flops of $domain need more than $count chains of $limit"
  }

  for {set chain 0} {$chain < $count} {incr chain} {
    set index [lindex $indexes $chain]
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]

    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set net [$scan_in getNet]
    if {$net == "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$index\]"]
      $scan_in connect $net
    }

    for {set i $first} {$i <= $last} {incr i} {
      set inst [lindex [lindex $ordered $i] 2]
      [$inst findITerm SI] connect $net
      set net [chain_net $block [$inst findITerm QN] "[$inst getName]_scan"]
    }

    # The scan output was tied low in the netlist; its tie cell goes with the old net.
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set old [$scan_out getNet]
    if {$old != "NULL"} {
      $scan_out disconnect
      foreach iterm [$old getITerms] {
        set tie [$iterm getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
        }
      }
      if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
        odb::dbNet_destroy $old
      }
    }
    $scan_out connect $net
    utl::report "Chain $index ($domain): [expr {$last - $first + 1}] flops"
  }
}

source [file join [file dirname [info script]] port_buffers.tcl]

# Netlist of the flow through global placement, for the equivalence check
write_verilog -remove_cells [list $::env(TAP_CELL_NAME)] $::env(RESULTS_DIR)/3_3_place_gp.v
