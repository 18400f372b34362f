# ROWS AND TAPS
# Rows stop short of the macros by the row halo. Every row piece ends in a tap, and taps repeat at
# 25 um, inside the kit's 30 um from any cell along its wells.
set tap_master $::env(TAP_CELL_NAME)

tapcell \
  -distance 25 \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

set block [ord::get_db_block]
set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == $tap_master} {
    incr taps
  }
}
utl::report "Rows [llength [$block getRows]], taps $taps"

source [file join [file dirname [info script]] spares.tcl]
