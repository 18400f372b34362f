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

# Flops without a scan twin stay out, as do the platform's small drives and the full adder, whose sum
# output is timed from its carry output, an arc that the partition's timing views leave out.
export LAYOUT_DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DHL* DLL* FAx1*

# FLOORPLAN
# Core at 59.4% of the synthesized cells (1,808 um2 with 32 repair entries) and the twelve macros
# (1,226 um2), so that the top's core holds all levels at 52% and its spine keeps 13 um beside the
# local port's buffers, with 1.08 um around it for the pins. Its height stacks the two macro rows
# (33.6 um), the feedthrough pins (18.6 um) and the allocator band (6 um), so that no feedthrough
# crosses a macro: 214 rows by 1,638 sites, 88.452 x 57.78 um.
export DIE_AREA = 0 0 90.612 59.940
export CORE_AREA = 1.080 1.080 89.532 58.860
# The platform sets MAKE_TRACKS after this file, so the setting must override it.
override export MAKE_TRACKS = $(FLOW_SCRIPTS)/tracks.tcl
export M6_TRACK_OFFSET = 0.020
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export SKIP_REPORT_METRICS = 1

# WIRE VALUES
# Resistance and capacitance of the placement and global-route estimates, fitted to this level's
# extraction (make wire-fit-LEVEL) in place of the platform's, which put net capacitance 5 to 12%
# above the extracted one.
export LAYER_PARASITICS_FILE = $(dir $(DESIGN_CONFIG))wire_rc.tcl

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

# SPARE CELLS
# Clusters of spare gates and scan flops for metal-only fixes, laid after the taps, with every row
# within SPARE_REACH of one. The rows are sampled every SPARE_SAMPLE um, and a sample counts as reached
# SPARE_CELL_MARGIN inside the reach, for the samples' spacing and a cell's size. A cluster takes the
# free sites nearest its spot within SPARE_SEARCH. Clusters stay SPARE_KEEPOUT clear of the request
# pins, whose registers stand beside them.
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
export SPARE_BOXES =

export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export PDN_TOP_LAYER = M6
export POST_PDN_TCL = $(FLOW_SCRIPTS)/pins.tcl
# Pins take every M4 track and every second M6 track, so that 512 on each vertical edge fit above
# the macro rows and leave room in the band for the partition's own wires.
export PIN_TRACK_STEPS = M4 1 M6 2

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
# The allocator's outputs leave from their registers, which stand beside the pins in the fastest
# scan flop.
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/port_registers.tcl
export PORT_REGISTERS_HELD = sa_*
export PORT_REGISTER_CELL = SDFHx4_ASAP7_75t_SL
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
# The feedthroughs' buffers stay beside their pins once placed there.
export PORT_BUFFERS_HELD = ft_*
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/repair.tcl
export PLACEMENT_SETUP_SLACK_MARGIN = 12
# Buffer given back to a port that setup repair left without one
export PORT_BUFFER_CELL = BUFx2_ASAP7_75t_R
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/detail_place.tcl

# CLOCK TREE
# SLVT buffers up to BUFx12f, the trunk estimated and routed on M5 and M6, and a skew bound so that
# the builder spends no skew on timing: registers at the ports are held within 30 ps of the mean.
# A port path is timed from the reference register's early clock to its own register's late one, so
# it loses about a sixth of the tree beyond their common buffer. SLVT took the tree from 190 to 175 ps
# and the allocator's ports gained 5 ps.
export MIN_CLK_ROUTING_LAYER = M5
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -root_buf BUFx12f_ASAP7_75t_SL -max_skew 25
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_prepare.tcl

# TIMING REPAIR
# Port budgets count from the tree's mean arrival, so timing is repaired only once the constraints
# are read again on the tree, at both corners. Every repair keeps 12 ps of setup in hand, so that the
# level keeps the 10 ps that the tile's integration is given. The register files need 50 ps of hold
# at their inputs, and the grants reach their read enables within 240 ps at the slow corner, so the
# hold margin is 8 ps: at 10 ps the read enables kept 6 ps of setup.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_repair.tcl
export FLOW_SDC_FILE = $(SDC_FILE)
# Boundary ports towards the spine keep a guard band for the derate on the copy's own tree, which
# cancels here and not in flat timing.
export REPAIR_GUARD_SDC = $(dir $(DESIGN_CONFIG))repair_guard.sdc
export SETUP_SLACK_MARGIN = 12
export HOLD_SLACK_MARGIN = 8

# ROUTING
# The platform's quarter of each layer kept back left 320 tracks of overflow, most of it on M6 over
# the macro rows, and all with free tracks.
export GLOBAL_ROUTE_LAYER_ADJUSTMENTS = M2-M4 0.20 M6 0.10
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route_report.tcl
# Of the endpoints with less than 50 ps of extracted slack, the global route's estimate read the
# worst 28 ps (p24) and 30 ps (p25) better than its routed wire, at feedthrough outputs both times
# (make endpoint-slacks-rtr_port), so the repair after it keeps that much.
export GLOBAL_ROUTE_SETUP_SLACK_MARGIN = 30
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/detail_route.tcl
export ROUTED_HOLD_SLACK_MARGIN = 5
export ROUTED_SETUP_SLACK_MARGIN = 12

# FINISHING
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_report.tcl
