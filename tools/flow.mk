# TOOLS
# gatesyn synthesizes, laypnr runs every OpenROAD step of the flow, openroad draws pictures.
# Exported, so that the bench's script finds the platform's cell models where the shell has no FLOW_HOME.
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
SYNTH_EXE := gatesyn
LAYOUT_EXE := /usr/local/bin/laypnr
PICTURE_EXE := openroad
THREADS ?= 8

# SYNTHESIS
# Slow corner (SS, 0.63 V, 100 C) in LVT, RVT and SLVT; the macro's only view is typical.
LIB_NLDM := $(PLATFORM_DIR)/lib/NLDM
SYNTH_VTS := LVT RVT SLVT
synth_cell_libs = $(foreach vt,$(SYNTH_VTS), \
  $(LIB_NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LIB_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
synth_lefs = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef

# DFFHQx4 and DFFLQx4 have no scan twin, and the flow makes scan flops of the rest. FAx1 times its sum
# output from its own carry output, an arc that the router's timing views leave out, so a path through
# it read up to 17 ps short in the partition's Liberty (p28).
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL* FAx1*
SYNTH_EFFORT ?= medium

# $(1) design, $(2) sources, $(3) constraints, $(4) black boxes
synth_command = \
  DESIGN_NAME=$(1) \
  SYNTH_SOURCES="$(2)" \
  SDC_FILE=$(abspath $(3)) \
  SYNTH_SDC_DIR=/opt/signoff \
  SYNTH_BLACKBOXES="$(4)" \
  SYNTH_CELL_LIBS="$(synth_cell_libs)" \
  SYNTH_MACRO_LIBS="$(LIB_NLDM)/fakeregfile_32x46.lib" \
  TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  SYNTH_LEFS="$(synth_lefs)" \
  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
  SYNTH_EFFORT=$(SYNTH_EFFORT) \
  SYNTH_THREADS=$(THREADS) \
  SYNTH_NETLIST=$(CURDIR)/build/$(1)/synth/netlist.v \
  SYNTH_STAGES=$(CURDIR)/build/$(1)/synth/stages \
  SYNTH_REPORTS=$(CURDIR)/build/$(1)/synth \
  $(SYNTH_EXE) --run-record $(CURDIR)/build/$(1)/synth/run.json tools/synth.tcl \
  > build/$(1)/synth/synth.log 2>&1 || { tail -30 build/$(1)/synth/synth.log; false; }

# LAYOUT
# The stock flow's stages, run by name so that the stamps in the Makefile decide what is redone.
# Its results keep the folders that the sign-off configuration names. The platform sets
# DONT_USE_CELLS over the design's own, so the command line hands on the design's list.

# $(1) design
layout_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  FLOW_HOME=$(FLOW_HOME) \
  WORK_HOME=$(CURDIR)/build/$(1) \
  RESULTS_DIR=$(CURDIR)/build/$(1)/results/base \
  LOG_DIR=$(CURDIR)/build/$(1)/logs \
  REPORTS_DIR=$(CURDIR)/build/$(1)/reports \
  OBJECTS_DIR=$(CURDIR)/build/$(1)/objects \
  OPENROAD_EXE=$(LAYOUT_EXE) \
  SYNTH_NETLIST_FILES=$(CURDIR)/build/$(1)/synth/netlist.v \
  VERILOG_FILES="$(call sources,$(1))" \
  SDC_FILE=$(abspath $(call constraints,$(1))) \
  DONT_USE_CELLS='$$(LAYOUT_DONT_USE_CELLS)' \
  NUM_CORES=$(THREADS) \
  LAYOUT_SETTINGS_TCL=$(layout_settings_$(1))

# Settings of the router's own, for the top only (layout_settings_top.tcl says why).
layout_settings_hutchel_rtr := $(CURDIR)/tools/layout_settings_top.tcl

# The netlist from synthesis goes in as it is (SYNTH_NETLIST_FILES).
layout_steps_floorplan := do-yosys do-1_synth do-2_1_floorplan
layout_steps_macros := do-2_2_floorplan_macro
layout_steps_taps := do-2_3_floorplan_tapcell
layout_steps_pdn := do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
layout_steps_gpl := do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
layout_steps_resize := do-3_4_place_resized
layout_steps_dp := do-3_5_place_dp do-3_place do-3_place.sdc

layout_result_floorplan := 2_1_floorplan.odb
layout_result_macros := 2_2_floorplan_macro.odb
layout_result_taps := 2_3_floorplan_tapcell.odb
layout_result_pdn := 2_floorplan.odb
layout_result_gpl := 3_3_place_gp.odb
layout_result_resize := 3_4_place_resized.odb
layout_result_dp := 3_place.odb

# $(1) design, $(2) stage
layout_command = $(call layout_make,$(1)) $(layout_steps_$(2)) \
  > build/$(1)/logs/$(2).log 2>&1 || { tail -40 build/$(1)/logs/$(2).log; false; }

# SPARE LIST
# $(1) database, $(2) list, $(3) edit of the database for a bad input
spare_list_command = SPARE_DB=$(1) SPARE_LIST=$(2) SPARE_EDIT=$(3) \
  $(LAYOUT_EXE) -no_init -no_splash -exit flow/scripts/spare_list.tcl > $(2).log 2>&1 \
  || { tail -5 $(2).log; false; }

include tools/spares.mk

# PICTURES
# A database of the layout tool is passed to openroad as DEF.
# $(1) design, $(2) DEF, $(3) picture
picture_command = QT_QPA_PLATFORM=offscreen LEF_FILES="$(call picture_lefs,$(1))" DEF_FILE=$(2) \
  PICTURE=$(3) $(PICTURE_EXE) -no_init -no_splash -exit flow/scripts/picture.tcl \
  > build/$(1)/logs/picture.log 2>&1 || { tail -20 build/$(1)/logs/picture.log; false; }
picture_lefs = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(synth_lefs)

# EQUIVALENCE
# The last netlist of the flow through global placement against the RTL, with scan held off. Scan
# outputs are tied low in the RTL and driven by the chains in the netlist, so both lose them.
# eqcheck refuses paths through a link, so it runs in the real folder of the build.
EQCHECK_EXE := eqcheck

# $(1) design, $(2) netlist, $(3) reference sources if not the design's own, $(4) folder if not equivalence
eqcheck_folder = $(realpath build)/$(1)/$(or $(2),equivalence)
equivalence_command = \
  rm -rf $(call eqcheck_folder,$(1),$(4)) && mkdir -p $(call eqcheck_folder,$(1),$(4))/in && \
  $(SYNTH_EXE) ref --top $(1) $(foreach lib,$(synth_cell_libs) $(LIB_NLDM)/fakeregfile_32x46.lib,--lib $(lib)) \
 $(foreach box,$(blackboxes_$(1)),--blackbox $(box)) \
    $(eqcheck_remove_$(1)) -o $(call eqcheck_folder,$(1),$(4))/in/ref.v $(or $(3),$(call sources,$(1))) \
    > build/$(1)/logs/$(or $(4),eqcheck)_reference.log 2>&1 && \
  sed -e '/^ *scan_out,$$/d' -e 's/^\( *\)output \(.*\) scan_out;$$/\1wire \2 scan_out;/' -e '/^ *assign scan_out\[/d' \
    $(2) > $(call eqcheck_folder,$(1),$(4))/in/net.v && \
  cp -r build/$(1)/synth/stages $(call eqcheck_folder,$(1),$(4))/in/stages && \
  sed -e 's|@TOP@|$(1)|' \
    -e 's|@LIBS@|$(subst $(eval) ,$(comma) ,$(strip $(synth_cell_libs) $(LIB_NLDM)/fakeregfile_32x46.lib))|' \
    -e 's|@CLOCKS@|$(subst $(eval) ,$(comma) ,$(eqcheck_clocks_$(1)))|' \
    -e 's|@RESETS@|$(subst @, ,$(subst $(eval) ,$(comma) ,$(foreach r,$(eqcheck_resets_$(1)),$(r):@0)))|' \
    -e 's|@CONSTANTS@|$(eqcheck_constants_$(1))|' -e 's|@THREADS@|$(THREADS)|' \
    tools/eqcheck.yaml.in > $(call eqcheck_folder,$(1),$(4))/job.yaml && \
  cd $(call eqcheck_folder,$(1),$(4)) && $(EQCHECK_EXE) --config job.yaml > eqcheck.log 2>&1 \
    || { tail -5 eqcheck.log; false; }
comma := ,
eqcheck_clocks_rtr_port := core_clk
eqcheck_resets_rtr_port := core_rst_n
eqcheck_clocks_hutchel_rtr := core_clk axi_clk
eqcheck_resets_hutchel_rtr := core_rst_n axi_rst_n
# Scan is held off at both levels and its outputs taken off; the port logic alone has no scan.
eqcheck_constants_rtr_port := scan_en: 0
eqcheck_constants_hutchel_rtr := scan_en: 0
eqcheck_remove_rtr_port := --remove-port scan_out
eqcheck_remove_hutchel_rtr := --remove-port scan_out
eqcheck_clocks_rtr_port_logic := core_clk
eqcheck_resets_rtr_port_logic := core_rst_n
eqcheck_clocks_rtr_output_port := clk
eqcheck_resets_rtr_output_port := rst_n
eqcheck_clocks_rtr_route_queue := clk
eqcheck_resets_rtr_route_queue := rst_n
eqcheck_clocks_rtr_link_rx := clk
eqcheck_resets_rtr_link_rx := rst_n

# PARTITION VIEWS AT THE TOP
# An abstract and a timing view a corner of a placed partition, each corner in a session of its own.
# $(1) partition database, $(2) partition SDC, $(3) folder, $(4) corner, $(5) library tag of the corner
abstract_view = PARTITION_DB=$(1) PARTITION_SDC=$(abspath $(2)) VIEW_FOLDER=$(3) VIEW_CORNER=$(4) \
  VIEW_LIBS="$(subst _SS_,_$(5)_,$(synth_cell_libs)) $(LIB_NLDM)/fakeregfile_32x46.lib" \
  PLATFORM_DIR=$(PLATFORM_DIR) \
  $(LAYOUT_EXE) -threads $(THREADS) -no_init -no_splash -exit flow/scripts/top_abstract.tcl \
  > $(3)/$(4).log 2>&1 || { tail -20 $(3)/$(4).log; false; }
abstract_command = mkdir -p $(3) && $(call abstract_view,$(1),$(2),$(3),slow,SS) && \
  $(call abstract_view,$(1),$(2),$(3),fast,FF)

# LAYOUT AFTER PLACEMENT
# Clock tree with its repair, global route, detailed route with fill cells, and the final report
# with the merged GDS.
layout_steps_cts := do-4_1_cts do-4_cts
layout_steps_grt := do-5_1_grt
layout_steps_route := do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
layout_steps_final := do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

layout_result_cts := 4_cts.odb
layout_result_grt := 5_1_grt.odb
layout_result_route := 5_route.odb
layout_result_final := 6_final.gds

# ROUTED PARTITION VIEWS
# A timing view of the routed partition for each corner, each written by the layout tool in a session
# of its own, and the abstract with the typical one.
# $(1) design, $(2) corner, $(3) library tag of the corner, $(4) 1 to write the abstract too
routed_view = RESULTS_DIR=$(CURDIR)/build/$(1)/results/base DESIGN_NAME=$(1) \
  FLOW_SDC_FILE=$(abspath $(call constraints,$(1))) VIEW_CORNER=$(2) VIEW_ABSTRACT=$(4) \
  VIEW_LIBS="$(subst _SS_,_$(3)_,$(synth_cell_libs)) $(LIB_NLDM)/fakeregfile_32x46.lib" \
  $(LAYOUT_EXE) -threads $(THREADS) -no_init -no_splash -exit flow/scripts/views.tcl \
  > build/$(1)/logs/views_$(2).log 2>&1 || { tail -20 build/$(1)/logs/views_$(2).log; false; }

# $(1) design
views_command = $(call routed_view,$(1),slow,SS,0) && $(call routed_view,$(1),fast,FF,0) && \
  $(call routed_view,$(1),typ,TT,1)
