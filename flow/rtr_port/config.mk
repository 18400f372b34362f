export DESIGN_NAME = rtr_port
export DESIGN_NICKNAME = rtr_port
export PLATFORM = asap7

FLOW_SCRIPTS = $(abspath $(dir $(DESIGN_CONFIG))../scripts)
PROJECT_DIR = $(abspath $(dir $(DESIGN_CONFIG))../..)

# LIBRARIES
# Slow and fast corners, each with the macro's typical view. The first Vt gives flops, ties and fill.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*
export SDC_FILE = $(PROJECT_DIR)/constraints/rtr_port/func.sdc

# Flops without a scan twin stay out, as do the platform's small drives.
export LAYOUT_DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DHL* DLL*

# FLOORPLAN
# Core at 52% of the synthesized cells (1,606 um2 at the first synthesis of the RTL) and the twelve
# macros (1,226 um2), so 5,448 um2: 222 rows by 1,683 sites, with 1.08 um around it for the pins.
export DIE_AREA = 0 0 93.042 62.100
export CORE_AREA = 1.080 1.080 91.962 61.020
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export SKIP_REPORT_METRICS = 1

# Scan chains per clock domain: clock port, then the indexes of scan_in and scan_out
export SCAN_CHAINS = core_clk 0 1 2 3 4 5 6 7
export SCAN_CHAIN_LIMIT = 400

# MACROS
# Width of the pin channel in each pair, and of the logic between the macros and the spine edge.
# The flow's macro step finds every macro placed and only lays a keep-out of MACRO_PLACE_HALO around
# each, as soft blockages; the platform's 10 um would take half of the free core.
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export MACRO_PIN_CHANNEL = 6.48
export MACRO_SPINE_SIDE = 10.0
export MACRO_PLACE_HALO = 1.0 1.0

# TAPS AND POWER
export TAPCELL_TCL = $(FLOW_SCRIPTS)/taps.tcl
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export PDN_TOP_LAYER = M6
export POST_PDN_TCL = $(FLOW_SCRIPTS)/pins.tcl

# The band kept for the allocator reaches 8 um either side of mid-height, which lies 2 um above the
# north edge in the middle of the channel between north and south copies.
export ALLOCATOR_BAND = 6.0

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/detail_place.tcl
