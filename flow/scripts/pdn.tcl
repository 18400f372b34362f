# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6 at 5.4 um, pins of the block on M6.
set top_layer $::env(PDN_TOP_LAYER)
define_pdn_grid -name core -voltage_domains CORE -pins $top_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Upper straps of a level that owns M7 to M9. Every M9 strap is a supply pin along its length, where
# the tile's grid feeds the block, so M8 and M9 run at 7.2 um. The via arrays of M6 to M7 and M8 to M9
# need wider cut pitches than the defaults, or they break the kit's cut spacing.
if {$top_layer == "M9"} {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.352 -pitch 10.8 -offset 2.0
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 7.2 -offset 1.0
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 7.2 -offset 1.0
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
}

# Hardened partitions bring their grid up to M6, where the straps of M7 cross and join it. The core
# straps of M5 and M6 stop a halo short of a partition, so that wires can turn in front of its pins.
if {[info exists ::env(PDN_PARTITIONS)]} {
  define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $::env(PDN_PARTITIONS) \
    -halo $::env(PDN_PARTITION_HALO)
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
}

# MACRO GRIDS
# The buffer macros take their supply on M4 stripes across their full width. Straps of M5 every
# 1.35 um over each macro carry it to the M6 straps above.
define_pdn_grid -name buffers -voltage_domains CORE -macro -cells fakeregfile_32x46 -halo {0.5 0.5}
add_pdn_stripe -grid buffers -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.4
add_pdn_connect -grid buffers -layers {M4 M5}
add_pdn_connect -grid buffers -layers {M5 M6}
