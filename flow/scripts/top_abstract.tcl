# PLACED PARTITION
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(PARTITION_DB)
set design [[ord::get_db_block] getName]
source [file join [file dirname [info script]] .. $design wire_rc.tcl]

# CONSTRAINTS
# The views are written without the input drivers of the partition's SDC, because the model would
# count a driver's delay into every arc from an input.
set view_sdc [file join $::env(VIEW_FOLDER) ${design}_views.sdc]
set source [open $::env(PARTITION_SDC)]
set target [open $view_sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $target $line
  }
}
close $source
close $target
read_sdc $view_sdc

# TIMING VIEW
# One corner a session, so that the view takes that corner's clock-to-output and no other.
estimate_parasitics -placement
write_timing_model -library_name ${design}_$::env(VIEW_CORNER) \
  [file join $::env(VIEW_FOLDER) ${design}_$::env(VIEW_CORNER).lib]

# ABSTRACT
# Every layer that the partition uses is blocked over its whole outline, so the top routes across
# it on M7 alone.
if {$::env(VIEW_CORNER) == "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $::env(VIEW_FOLDER) $design.lef]
}
