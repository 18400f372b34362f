# SCRATCH DESIGN
# The patched design is read from its DEF. Only the changed nets' wiring leaves this session.
set work $::env(ECO_WORK)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $work/patched.def
set block [ord::get_db_block]

set list [open $work/changed_nets.txt]
set changed [dict create]
foreach name [split [string trim [read $list]] "\n"] {
  if {$name ne ""} {
    dict set changed $name 1
  }
}
close $list

# HELD NETS
# The router moves routed neighbours, clock trunks included, whatever their wire type. Every other
# net is therefore made special, its wires turned into special wires of the same shapes, which the
# router takes as fixed metal of that net.
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] \
        [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
        [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
utl::report "ECO: $held nets held as special wiring"

# ROUTING
source [file join [file dirname [info script]] global_route.tcl]
global_route -verbose
detailed_route -output_drc $work/route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

set violations 0
if {[file exists $work/route_drc.rpt]} {
  set report [open $work/route_drc.rpt]
  foreach line [split [read $report] "\n"] {
    if {[string match "*violation type*" $line]} {
      incr violations
    }
  }
  close $report
}

set routed 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    incr routed
  }
}
write_def $work/routed.def

set figures [open $work/route_figures.txt w]
puts $figures "nets held $held"
puts $figures "nets rerouted $routed"
puts $figures "routing violations $violations"
close $figures
utl::report "ECO: $routed nets rerouted, $violations routing violations"
if {$violations > 0} {
  utl::error FLW 940 "ECO: $violations routing violations left, see $work/route_drc.rpt"
}
utl::report "ECO: route done"
