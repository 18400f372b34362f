# CORNERS
define_corners slow fast
foreach lib $::env(CLOCK_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(CLOCK_FAST_LIBS) {
  read_liberty -corner fast $lib
}

# FINISHED LEVEL
read_db $::env(CLOCK_DB)
read_sdc $::env(CLOCK_SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(CLOCK_SPEF)
}
set_propagated_clock [all_clocks]

# Macros and partitions take the clock but are no sinks of the tree.
set blocks {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend blocks [$master getName]
    }
  }
}

# ARRIVAL AT THE REGISTERS
# The derates pull each register's early and late arrival apart, so the figure is taken midway
# between them. It counts from the clock's own edge at its source, driving cell included.
set report [open $::env(CLOCK_REPORT) w]
puts $report "level [[ord::get_db_block] getName]"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set waveform [$clock waveform]
  foreach corner {slow fast} {
    set arrivals {}
    set falling 0
    foreach edge {rise fall} symbol {^ v} time $waveform {
      set edge_time [sta::time_sta_ui $time]
      foreach pin [all_registers -${edge}_clock $clock -clock_pins -edge_triggered] {
        if {[get_property [get_cells -of_objects $pin] ref_name] in $blocks} {
          continue
        }
        with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
        set times {}
        if {[regexp "\\($name \\$symbol\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $text -> rise_early rise_late \
            fall_early fall_late]} {
          if {[string is double -strict $rise_early]} {
            set times [list $rise_early $rise_late]
          } elseif {[string is double -strict $fall_early]} {
            set times [list $fall_early $fall_late]
          }
        }
        if {$times == {}} {
          puts $report "unclocked $name $corner [get_full_name $pin]"
          continue
        }
        lassign $times early late
        lappend arrivals [expr {($early + $late) / 2.0 - $edge_time}]
        if {$edge == "fall"} {
          incr falling
        }
      }
    }
    set count [llength $arrivals]
    if {$count == 0} {
      puts $report "clock $name corner $corner registers 0"
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
    puts $report [format "clock %s corner %s registers %d falling %d min %.1f max %.1f mean %.1f" \
      $name $corner $count $falling [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean]
  }
}
close $report
