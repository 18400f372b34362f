# ROUTED LEVEL AT ONE CORNER
foreach lib $::env(ARCS_LIBS) {
  read_liberty $lib
}
read_db $::env(ARCS_DB)
set design [[ord::get_db_block] getName]

# The same session as the timing views: parasitics before and after the constraints, both test
# controls free, propagated clocks without source latency. The point at which the view is read is
# set with the constraints, since loads are timed right only once the parasitics come after them.
read_spef $::env(ARCS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ARCS_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
set slew $::env(ARCS_SLEW)
set load $::env(ARCS_LOAD)
set_input_transition $slew [all_inputs]
set_load $load [all_outputs]
read_spef $::env(ARCS_SPEF)
set_clock_latency -source 0 [all_clocks]

# The table takes its name only when it is whole, so that a broken session leaves none behind.
set table [open $::env(ARCS_TABLE).part w]
puts $table "# $design corner $::env(ARCS_CORNER) slew $slew load $load"
puts $table [join {port kind edge related value pin} "\t"]
proc row {port kind edge related value pin} {
  puts $::table [join [list $port $kind $edge $related [format %.3f $value] $pin] "\t"]
}
proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# Clock pins take no arcs of their own here.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# INPUT CHECKS
# A setup or hold figure is the port's own view of the check: data delay from the pin plus the check
# time, less the capturing register's clock latency. Taken this way it holds whatever delay the
# constraints give the port and whatever edge launches it. Recovery and removal count as setup and
# hold, also where a set_max_delay bounds the path instead. These figures keep the constraints'
# derates, as the view's checks do. Times along a path count from its launching edge.
proc point_arrival {path_end end} {
  return [get_property [lindex [get_property $path_end points] $end] arrival]
}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  foreach edge {rise fall} {
    foreach {delay kind sign roles} {max setup 1 {setup recovery} min hold -1 {hold removal}} {
      set worst [dict create]
      foreach path_end [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 1000 \
          -endpoint_path_count 1] {
        if {[$path_end check_role] ni $roles} {
          continue
        }
        set data [expr {[point_arrival $path_end end] - [point_arrival $path_end 0]}]
        set latency [ps [expr {[$path_end target_clk_arrival] - [$path_end target_clk_time]}]]
        set check [expr {$sign * ($data - $latency) + [ps [$path_end margin]]}]
        set related [get_full_name [get_property [get_property $path_end endpoint_clock] sources]]
        if {![dict exists $worst $related] || $check > [lindex [dict get $worst $related] 0]} {
          dict set worst $related [list $check [get_full_name [get_property $path_end endpoint]]]
        }
      }
      dict for {related figure} $worst {
        row $name $kind $edge $related {*}$figure
      }
    }
  }
}

# OUTPUT DELAYS
# The view leaves the derates out of its delays, since the level above derates a cell's delays
# again, so these are timed without them.
unset_timing_derate
foreach port [all_outputs] {
  set name [get_full_name $port]
  set registers {}
  set inputs {}
  foreach start [get_fanin -to $port -startpoints_only] {
    if {[get_property $start is_port]} {
      lappend inputs $start
    } else {
      lappend registers $start
    }
  }
  foreach edge {rise fall} {
    foreach {delay kind} {max late min early} {
      # From a clock edge at the clock pin
      set worst [dict create]
      if {[llength $registers] > 0} {
        foreach path_end [find_timing_paths -from $registers -${edge}_to $port -path_delay $delay \
            -group_path_count 1000 -endpoint_path_count 1000] {
          set related [get_full_name [get_property [get_property $path_end startpoint_clock] sources]]
          set arrival [point_arrival $path_end end]
          if {![dict exists $worst $related]
              || ($delay == "max") == ($arrival > [lindex [dict get $worst $related] 0])} {
            dict set worst $related [list $arrival [get_full_name [get_property $path_end startpoint]]]
          }
        }
      }
      dict for {related figure} $worst {
        row $name $kind $edge $related {*}$figure
      }

      # Through the level from an input
      foreach start $inputs {
        set path_end [lindex [find_timing_paths -from $start -${edge}_to $port -path_delay $delay] 0]
        if {$path_end == ""} {
          continue
        }
        set through [expr {[point_arrival $path_end end] - [point_arrival $path_end 0]}]
        row $name through_$kind $edge [get_full_name $start] $through [get_full_name $start]
      }
    }
  }
}
close $table
file rename -force $::env(ARCS_TABLE).part $::env(ARCS_TABLE)
