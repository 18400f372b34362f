export DESIGN_NAME = hutchel_rtr
export DESIGN_NICKNAME = hutchel_rtr
export PLATFORM = asap7

FLOW_SCRIPTS = $(abspath $(dir $(DESIGN_CONFIG))../scripts)
PROJECT_DIR = $(abspath $(dir $(DESIGN_CONFIG))../..)

# LIBRARIES
# The partition comes in as its abstract and one timing view a corner. PARTITION_VIEWS names the
# folder: the partition's routed views once they exist, an abstract of its placed database before.
PARTITION_VIEWS ?= $(PROJECT_DIR)/build/rtr_port/results/base
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef $(PARTITION_VIEWS)/rtr_port.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
export CORNERS = slow fast
# At the slow corner the flow times the copies by a budget view, in which no arc of the partition is
# quicker than its budget, so that the top's own share of each boundary path is repaired to its
# budget. Sign-off and flat timing read the partition's real view and netlist.
PARTITION_BUDGET_VIEW ?= $(PROJECT_DIR)/build/hutchel_rtr/budget/rtr_port_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PARTITION_BUDGET_VIEW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PARTITION_VIEWS)/rtr_port_fast.lib
export GDS_ALLOW_EMPTY = fake.*
export SDC_FILE = $(PROJECT_DIR)/constraints/hutchel_rtr/func.sdc

export LAYOUT_DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DHL* DLL* FAx1*

# FLOORPLAN
# The outline is worked out from the partition's abstract when the floorplan starts. Across: a strip
# for port buffers, a partition, the spine, a partition and a strip, with 1.08 um at each side for
# the pins. Up: a partition, the channel and a partition, with no margin, so that the copies stand on
# rows that start at the die's edge. At RTL freeze the core was sized to hold the synthesized cells
# and macros of all levels at ALL_LEVELS_UTILIZATION, and the spine took the width that was left.
# The spine is held at that width (TOP_SPINE_WIDTH) since then, so that later netlists keep the
# outline and the pins, and the floorplan reports the utilization that the netlist gives.
#
# With a partition of 90.612 x 59.94 um holding 3,034 um2 (PARTITION_AREA, its synthesized cells and
# macros at RTL freeze) and the top's 4,086 um2: height 2 x 59.94 + 4.32 = 124.2 um, core width
# 16,222 / 0.52 / 124.2 = 251.17 um, spine 251.17 - 2 x 3.24 - 2 x 90.612 = 63.47, so 63.396 um on the
# 0.108 um grid, and die 2 x 1.08 + 251.1 = 253.26 x 124.2 um (2.04 to 1, 31,455 um2).
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/top_outline.tcl
export ALL_LEVELS_UTILIZATION = 0.52
export PARTITION_AREA = 3034.0
export TOP_SPINE_WIDTH = 63.396
export TOP_PIN_MARGIN = 1.08
export TOP_STRIP_WIDTH = 3.24
export TOP_CHANNEL_MIN = 4.0
export TOP_CHANNEL_MAX = 10.0
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
# M6 tracks start 0.020 um up at both levels: with a 59.94 um partition and the 4.32 um channel, the
# pins of the mirrored north copies then land on the top's tracks (2 x offset = 2 x height + channel,
# modulo the 0.064 um pitch). The platform sets MAKE_TRACKS after this file.
override export MAKE_TRACKS = $(FLOW_SCRIPTS)/tracks.tcl
export M6_TRACK_OFFSET = 0.020
export SKIP_REPORT_METRICS = 1

# WIRE VALUES
# Resistance and capacitance of the placement and global-route estimates, fitted to this level's
# extraction (make wire-fit-LEVEL) in place of the platform's, which put net capacitance 5 to 12%
# above the extracted one.
export LAYER_PARASITICS_FILE = $(dir $(DESIGN_CONFIG))wire_rc.tcl

# Partitions own chains 0 to 31; the top's core domain has 32 to 54 and its AXI domain 55.
export SCAN_CHAINS = core_clk 32 33 34 35 36 37 38 39 40 41 42 43 44 45 46 47 48 49 50 51 52 53 54 axi_clk 55
export SCAN_CHAIN_LIMIT = 400

# MACROS
# Partitions mirrored around the spine, the local port's buffers at the spine's south end in three
# rows of two mirrored pairs, and the allocator fenced into the band at mid-height.
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_macros.tcl
# The local port's pairs keep a narrower pin channel than the partition's, so that the spine keeps
# 15 um beside them on each side for the crossbar's inputs and the weight bus.
export MACRO_PIN_CHANNEL = 4.32
export LOCAL_PORT_STRIP = 3.6
export MACRO_PLACE_HALO = 1.0 1.0
export ALLOCATOR_BAND = 8.0
export XBAR_FENCE_DENSITY = 0.45
# The AXI slave with its reset synchronizer in a box under the AXI pins, as wide as those pins run
# (109.3 to 143.8 um), and under its centre the configuration's read-data registers. With the
# registers free across the AXI box's width (t31), 10 spare flops and 46 gates stood within 12 um of
# them, against the 19 and 58 of release 1.2's LINK_EVENT change.
export AXI_BOX_DEPTH = 4.32
export AXI_BOX_WIDTH = 34.56
export CONFIG_READ_BOX_WIDTH = 12.96
export AXI_SLAVE_CELLS = u_axi_slave.* u_axi_reset_sync.* u_axi_reset_pipe.*
export CONFIG_READ_REGISTERS = u_config.rdata_q*

# TAPS AND POWER
export TAPCELL_TCL = $(FLOW_SCRIPTS)/taps.tcl
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.54

# SPARE CELLS
# As in the partition, and also two clusters with AXI-clock flops in the AXI slave's box and five with
# four core-clock flops each in the box of the configuration's read-data registers. The strips get
# clusters without flops at SPARE_STRIP_PITCH.
export SPARE_VT = R
export SPARE_REACH = 12
export SPARE_SAMPLE = 0.54
export SPARE_CELL_MARGIN = 0.6
export SPARE_PHASES = 6
export SPARE_FILL_SAMPLES = 60
export SPARE_CANDIDATE_STEP = 4
export SPARE_SEARCH = 6
export SPARE_KEEPOUT_PINS = sa_*
export SPARE_KEEPOUT = 4
export SPARE_STRIP_PITCH = 19.44
export SPARE_BOXES = axi_slave axi 2 config_read config 5

export PDN_TCL = $(FLOW_SCRIPTS)/top_pdn.tcl
export PDN_TOP_LAYER = M9
export PDN_PARTITIONS = rtr_port
export PDN_PARTITION_HALO = 0.54
export LOCAL_BUFFER_M7_PITCH = 5.4
export POST_PDN_TCL = $(FLOW_SCRIPTS)/top_pins.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
# The ports are buffered before global placement by the top's own step, which fences the buffers of
# the west and east ports into the strips.
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/top_global_place.tcl
export DONT_BUFFER_PORTS = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/top_global_place_done.tcl
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/top_repair.tcl
export PLACEMENT_SETUP_SLACK_MARGIN = 12
# Buffer given back to a port that setup repair left without one
export PORT_BUFFER_CELL = BUFx2_ASAP7_75t_R
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/top_detail_place.tcl

# CLOCK TREE
# The copies' views give their clock pins a max_clock_tree_path of about 177 ps at the slow corner
# and 90 to 105 at the fast one. The tree builder counts these as the sinks' insertion delay and
# balances the copies' registers, not their pins, against the spine's, so the pins are reached that
# much earlier. The cells, layers and skew limit are the partition's.
export MIN_CLK_ROUTING_LAYER = M5
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx12f_ASAP7_75t_L -max_skew 25 -apply_ndr none
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_prepare.tcl
# Cells that may delay a copy's clock pin towards the top's mean arrival (clock_balance.tcl)
export BLOCK_BALANCE_BUFFERS = BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_SL BUFx2_ASAP7_75t_SL
# A copy more than this early takes a buffer that leaves it up to the second figure late (ps)
export BLOCK_BALANCE_EARLY = 5
export BLOCK_BALANCE_LATE = 15

# TIMING REPAIR
# Port budgets count from the tree's mean arrival, so timing is repaired only once the constraints
# are read again on the tree, at both corners.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_repair.tcl
# The local port's loop paths are held to the loop's split by the repair, not by sign-off.
export REPAIR_GUARD_SDC = $(dir $(DESIGN_CONFIG))repair_guard.sdc
export FLOW_SDC_FILE = $(SDC_FILE)
export SETUP_SLACK_MARGIN = 12
export HOLD_SLACK_MARGIN = 10
# Sign-off's extraction read one 40 um net of the spine at 334 ps against the 320 ps slew limit
# where the flow had it within, so every repair keeps 15% of the slew limit in hand.
export SLEW_MARGIN = 15

# ROUTING
# Signals stay on M7 and below, and M8 and M9 carry only the power grid.
export GLOBAL_ROUTE_LAYER_ADJUSTMENTS = M2-M4 0.20 M6 0.10
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route_report.tcl
# The global route's estimate puts the clock tree 15 to 17 ps late at every register and copy pin,
# unevenly, so it shows hold misses that the routed wire does not have: with a hold margin of 0 there,
# t27 took 352 hold buffers at global route (t25 333, most on the local port's and the scan paths).
# The repair there mends only misses beyond 20 ps, and the routed hold repair the rest on extracted
# wires (179 buffers in t28).
export GLOBAL_ROUTE_HOLD_SLACK_MARGIN = -20
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/detail_route.tcl
export ROUTED_HOLD_SLACK_MARGIN = 5
export ROUTED_SETUP_SLACK_MARGIN = 12

# FINISHING
# The GDS takes in the routed partition's own.
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/rtr_port/results/base/6_final.gds
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/upper_metal_rc.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_report.tcl
