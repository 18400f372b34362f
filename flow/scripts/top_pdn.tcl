source [file join [file dirname [info script]] pdn.tcl]

# STRAPS OVER THE PARTITIONS
# Each copy draws about 106 mA through the M6 straps of its own grid, which the top's M7 straps cross
# and feed. Fed only where straps at 10.8 um cross them, the partition's drop was 1.66%, and 0.9%
# with a crossing every 2.7 um, against its 1%. The copies get their own M7 straps every 2.7 um,
# joined to M8 above, and M8 and M9 run at twice the core grid's density.
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.352 -pitch 2.7 -offset 0.6
add_pdn_connect -grid partitions -layers {M7 M8}
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 14.8
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 14.8
