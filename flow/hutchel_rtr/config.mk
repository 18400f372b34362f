export DESIGN_NAME = hutchel_rtr
export DESIGN_NICKNAME = hutchel_rtr
export PLATFORM = asap7

FLOW_SCRIPTS = $(abspath $(dir $(DESIGN_CONFIG))../scripts)
PROJECT_DIR = $(abspath $(dir $(DESIGN_CONFIG))../..)
PARTITION_RESULTS = $(PROJECT_DIR)/build/rtr_port/results/base

# LIBRARIES
# The partition comes in as its abstract and its timing views, one per corner.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef $(PARTITION_RESULTS)/rtr_port.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PARTITION_RESULTS)/rtr_port_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PARTITION_RESULTS)/rtr_port_fast.lib
export GDS_ALLOW_EMPTY = fake.*
export SDC_FILE = $(PROJECT_DIR)/constraints/hutchel_rtr/func.sdc

export LAYOUT_DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DHL* DLL*

# FLOORPLAN
# Two partitions of 93.042 um and a spine of 56 um across, with a strip of 3.5 um for port buffers
# on the west and east edges; two partitions of 62.1 um and the 4 um channel high. The spine holds
# the top's own cells (2,523 um2) and the local port's macros (1,226 um2) at 52%.
export DIE_AREA = 0 0 249.102 132.300
export CORE_AREA = 2.160 2.160 246.942 130.140
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export SKIP_REPORT_METRICS = 1

# Partitions own chains 0 to 31; the top's core domain has 32 to 54 and its AXI domain 55.
export SCAN_CHAINS = core_clk 32 33 34 35 36 37 38 39 40 41 42 43 44 45 46 47 48 49 50 51 52 53 54 axi_clk 55
export SCAN_CHAIN_LIMIT = 400

# TAPS AND POWER
export TAPCELL_TCL = $(FLOW_SCRIPTS)/taps.tcl
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export PDN_TOP_LAYER = M9
export PDN_PARTITIONS = rtr_port

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/detail_place.tcl
