# PLACED LEVEL
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(LEVEL_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set design [[ord::get_db_block] getName]

# NETLIST
# Cells without logic (taps, fill) stay out, since no timing view has them.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} \
      && [$master getName] ni $physical} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical [file join $::env(VIEW_FOLDER) $design.v]

# PARASITICS
# Placement estimates now; the routed level's extracted file takes their place later.
estimate_parasitics -placement -spef_file [file join $::env(VIEW_FOLDER) $design.spef]
