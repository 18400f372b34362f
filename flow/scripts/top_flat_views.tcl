# ROUTED LEVEL
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(LEVEL_DB)
set design [[ord::get_db_block] getName]

# NETLIST
# Cells with no timing view stay out (taps, fill and decaps). One with signal pins would leave its
# nets open in the flat design, so it stops the run.
set physical {}
set missing {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || $name in $physical || $name in $missing || [get_lib_cells -quiet */$name] != ""} {
    continue
  }
  set signals 0
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals} {
    lappend missing $name
  } else {
    lappend physical $name
  }
}
if {[llength $missing] > 0} {
  puts "FAIL views: $design has logic cells without a timing view: $missing"
  exit 1
}
write_verilog -remove_cells $physical [file join $::env(VIEW_FOLDER) $design.v]
