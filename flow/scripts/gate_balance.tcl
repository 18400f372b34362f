# GATED REGISTER FILES
# Each register-file gate is compared with the registers that write and read its macros: those that
# reach wdata_in, waddr_in or raddr_in through buffers and inverters alone, and the one that holds
# its enable. A write clock that comes after its writers costs hold buffers on every data pin, so a
# write gate whose pins come after its writers at the fast corner takes its clock from the tree one
# level nearer the root, while that brings the two nearer. Read clocks stay where the tree put them,
# since the late grant reaches ren_in in the same cycle.

proc gate_arrival {pins corner} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      set sum [expr {$sum + ($early + $late) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    return ""
  }
  return [expr {$sum / $count}]
}

# Clock pins of the registers that drive the pins through buffers and inverters alone
proc source_clock_pins {pins} {
  set clock_pins [dict create]
  foreach pin $pins {
    set current $pin
    for {set step 0} {$step < 10} {incr step} {
      set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $current] -filter "direction == output"]
      if {[llength $driver] != 1} {
        break
      }
      set cell [get_cells -of_objects $driver]
      set lib_cell [get_lib_cells -quiet -of_objects $cell]
      if {[get_property $cell is_sequential]} {
        foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock == true"] {
          dict set clock_pins [get_full_name $clock_pin] $clock_pin
        }
        break
      }
      if {$lib_cell == "" || !([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])} {
        break
      }
      set current [get_pins -of_objects $cell -filter "direction == input"]
    }
  }
  return [dict values $clock_pins]
}

set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/4_cts_gated_register_files.rpt w]
puts $report [format "%-60s %-5s %6s %9s %9s %6s %9s" gate kind macros "slow, ps" "fast, ps" moved registers]
puts $report "Arrival of the gated macro pins after the mean of the registers that write or read them."
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm GCLK] getNet]
  if {$clock_net == "NULL"} {
    continue
  }
  # The tree may have buffered the gated net, so its macro pins are found below the buffers.
  set macro_pins {}
  set data_pins {}
  set kind ""
  set nets [list $clock_net]
  while {[llength $nets] > 0 && $kind != "other"} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [$iterm getIoType] != "INPUT"} {
        continue
      }
      set load [$iterm getInst]
      if {$load == $inst} {
        continue
      }
      if {![[$load getMaster] isBlock]} {
        if {![string match BUF* [[$load getMaster] getName]]} {
          set kind other
          break
        }
        lappend nets [[$load findITerm Y] getNet]
        continue
      }
      set name [$load getName]
      set pin_name [[$iterm getMTerm] getName]
      lappend macro_pins [get_pins $name/$pin_name]
      if {$pin_name == "wclk"} {
        set kind write
        lappend data_pins {*}[get_pins $name/wdata_in*] {*}[get_pins $name/waddr_in*]
      } else {
        set kind read
        lappend data_pins {*}[get_pins $name/raddr_in*]
      }
    }
  }
  if {[llength $macro_pins] == 0 || $kind == "other"} {
    continue
  }
  set sources [source_clock_pins $data_pins]
  set enable_sources [source_clock_pins [get_pins [$inst getName]/ENA]]
  lappend sources {*}$enable_sources
  if {[llength $sources] == 0} {
    puts $report [format "%-60s %-5s %6d no register reaches its macros" [$inst getName] $kind [llength $macro_pins]]
    continue
  }

  # Write gates move up the tree while their pins come after their writers at the fast corner.
  set moved 0
  set clock_pin [get_pins [$inst getName]/CLK]
  while {$kind == "write" && $moved < 3} {
    set late [expr {[gate_arrival $macro_pins fast] - [gate_arrival $sources fast]}]
    if {$late <= 0} {
      break
    }
    set tree_net [[sta::sta_to_db_pin $clock_pin] getNet]
    set tree_driver [$tree_net getFirstOutput]
    if {$tree_driver == "NULL"} {
      break
    }
    set parent [[[$tree_driver getInst] findITerm A] getNet]
    if {$parent == "NULL"} {
      break
    }
    set gate_clock [$inst findITerm CLK]
    $gate_clock disconnect
    $gate_clock connect $parent
    estimate_parasitics -placement
    set after [expr {[gate_arrival $macro_pins fast] - [gate_arrival $sources fast]}]
    if {abs($after) >= abs($late)} {
      $gate_clock disconnect
      $gate_clock connect $tree_net
      estimate_parasitics -placement
      break
    }
    incr moved
  }

  puts $report [format "%-60s %-5s %6d %9.1f %9.1f %6d %9d" [$inst getName] $kind [llength $macro_pins] \
    [expr {[gate_arrival $macro_pins slow] - [gate_arrival $sources slow]}] \
    [expr {[gate_arrival $macro_pins fast] - [gate_arrival $sources fast]}] $moved [llength $sources]]
}
close $report
