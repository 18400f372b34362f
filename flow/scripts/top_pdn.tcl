source [file join [file dirname [info script]] pdn.tcl]

# STRAPS OVER THE PARTITIONS
# Each copy draws about 90 mA through the M6 straps of its own grid, which the top's M7 straps cross
# and feed. Fed only where straps at 10.8 um cross them, the partition's drop was 1.66%, and 0.9%
# with a crossing every 2.7 um, against its 1%. The top's signals hardly cross the copies, so the
# copies get their own M7 straps every 2.7 um, joined to M8 above.
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.352 -pitch 2.7 -offset 0.6
add_pdn_connect -grid partitions -layers {M7 M8}

# STRAPS OVER THE LOCAL PORT'S BUFFERS
# The twelve register files draw about 75 mA within 33 x 50 um at the spine's south end. M7 straps at
# LOCAL_BUFFER_M7_PITCH over them, in place of the core's 10.8 um, take that current up to M8. Over
# the buffers M5 and M7 are the only free vertical layers, so each strap costs routes there.
if {$::env(LOCAL_BUFFER_M7_PITCH) > 0} {
  add_pdn_stripe -grid buffers -layer M7 -width 0.544 -spacing 0.352 -pitch $::env(LOCAL_BUFFER_M7_PITCH) \
    -offset 0.6
  add_pdn_connect -grid buffers -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid buffers -layers {M7 M8}
}
