SHELL := /bin/bash
.DEFAULT_GOAL := place-rtr_port

DESIGNS := rtr_port hutchel_rtr

# DESIGN FILES
# Sources and constraints come from each level's design description. SOURCES_name and SDC_name
# override them.
design_json = $(if $(filter hutchel_rtr,$(1)),design.json,designs/$(1).json)
json_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
json_sdc = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["flow"]["sdc"][0])' $(1))
sources = $(or $(SOURCES_$(1)),$(call json_files,$(call design_json,$(1))))
constraints = $(or $(SDC_$(1)),$(call json_sdc,$(call design_json,$(1))))

# The partition is a hardened block inside the top.
blackboxes_rtr_port :=
blackboxes_hutchel_rtr := rtr_port

include tools/flow.mk
include tools/sim.mk

# STAGES
# A stage runs when its result is older than the stage before it or than its hash file. The hash
# file holds a digest of what the stage reads (its scripts and the settings of its part of the
# flow), and is rewritten only when that digest changes.
LAYOUT_STAGES := floorplan macros taps pdn gpl resize dp

previous_floorplan := synth
previous_macros := floorplan
previous_taps := macros
previous_pdn := taps
previous_gpl := pdn
previous_resize := gpl
previous_dp := resize

# Parts of the flow by its own variable table
settings_part_floorplan := floorplan
settings_part_macros := floorplan
settings_part_taps := floorplan
settings_part_pdn := floorplan
settings_part_gpl := place
settings_part_resize := place
settings_part_dp := place

scripts_floorplan := tools/flow.mk flow/scripts/floorplan.tcl flow/scripts/scan_swap.tcl flow/scripts/tracks.tcl
scripts_macros := flow/scripts/macros.tcl
scripts_taps := flow/scripts/taps.tcl flow/scripts/spares.tcl
scripts_pdn := flow/scripts/pdn.tcl flow/scripts/pins.tcl
scripts_gpl := flow/scripts/scan_stitch.tcl flow/scripts/port_buffers.tcl flow/scripts/port_registers.tcl
scripts_resize := flow/scripts/repair.tcl
scripts_dp := flow/scripts/detail_place.tcl

# Clock tree, global and detailed routing, and the final report with the GDS
LAYOUT_STAGES += cts grt route final
previous_cts := dp
previous_grt := cts
previous_route := grt
previous_final := route
settings_part_cts := cts
settings_part_grt := grt
settings_part_route := route
settings_part_final := final
scripts_cts := flow/scripts/cts_prepare.tcl flow/scripts/gate_placement.tcl flow/scripts/cts_repair.tcl flow/scripts/gate_balance.tcl flow/scripts/stage_report.tcl
scripts_grt := flow/scripts/global_route.tcl flow/scripts/global_route_report.tcl \
  flow/scripts/stage_report.tcl
scripts_route := flow/scripts/detail_route.tcl
scripts_final := flow/scripts/final_report.tcl flow/scripts/stage_report.tcl
settings_part_views := generate_abstract
scripts_views := flow/scripts/views.tcl

result_synth = build/$(1)/synth/netlist.v
result_layout = build/$(1)/results/base/$(layout_result_$(2))
result = $(if $(filter synth,$(2)),$(call result_synth,$(1)),$(call result_layout,$(1),$(2)))

# Lines of config.mk that set variables of one part of the flow
settings = sed -e ':join' -e '/\\$$/{N;s/\\\n//;b join}' flow/$(1)/config.mk \
  | awk 'NR == FNR { skip[$$1] = 1; next } /^export/ { name = $$2; sub(/[?:]?=.*/, "", name); if (!(name in skip)) print }' \
    <($(FLOW_HOME)/scripts/non_stage_variables.py $(2)) -

digest_synth = { sha256sum $(call sources,$(1)) $(call constraints,$(1)) tools/synth.tcl tools/flow.mk; \
  echo SYNTH_EFFORT=$(SYNTH_EFFORT); } | sha256sum
digest_layout = { sha256sum $(scripts_$(2)) $(scripts_$(2)_$(1)); $(call settings,$(1),$(settings_part_$(2))); } | sha256sum

# $(1) hash file, $(2) digest command
define update_hash
@mkdir -p $(dir $(1))
@$(2) > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# $(1) design, $(2) stage, $(3) command
define run_stage
@mkdir -p build/$(1)/synth build/$(1)/logs
@echo "$(1) $(2): running"
@start=$$(date +%s); $(3) && echo "$(1) $(2): done in $$(( $$(date +%s) - start )) s"
endef

# SPARE CHECK
# The taps stage lays the spare cells. From there on, each stage's spare list must equal the taps
# stage's, or the stage fails and its result is removed.
spare_stages := taps pdn gpl resize dp cts grt route final
spare_database = build/$(1)/results/base/$(if $(filter final,$(2)),6_final.odb,$(layout_result_$(2)))

# $(1) design, $(2) stage, $(3) list, $(4) edit of the database for a bad input
spare_check = mkdir -p build/$(1)/spares && \
  $(call spare_list_command,$(call spare_database,$(1),$(2)),$(or $(3),build/$(1)/spares/$(2).tsv),$(4)) && \
  { [ $(2) = taps ] && [ -z "$(3)" ] || \
    diff build/$(1)/spares/taps.tsv $(or $(3),build/$(1)/spares/$(2).tsv) > $(or $(3),build/$(1)/spares/$(2).tsv).diff || \
    { echo "$(1) $(2): the spare list differs from the one that the taps stage laid"; \
      head -6 $(or $(3),build/$(1)/spares/$(2).tsv).diff; false; }; }

.SECONDARY:
.PHONY: FORCE

build/%/stamps/synth.sha256: FORCE
	$(call update_hash,$@,$(call digest_synth,$*))

build/%/synth/netlist.v: build/%/stamps/synth.sha256
	$(call run_stage,$*,synth,$(call synth_command,$*,$(call sources,$*),$(call constraints,$*),$(blackboxes_$*)))

define layout_stage_rules
build/%/stamps/$(1).sha256: FORCE
	$$(call update_hash,$$@,$$(call digest_layout,$$*,$(1)))

build/%/results/base/$(layout_result_$(1)): build/%/stamps/$(1).sha256 $(call result,%,$(previous_$(1)))
	$$(call run_stage,$$*,$(1),$$(call layout_command,$$*,$(1)))
	$(if $(filter $(1),$(spare_stages)),@$$(call spare_check,$$*,$(1)) || { rm -f $$@; false; })
endef

$(foreach s,$(LAYOUT_STAGES),$(eval $(call layout_stage_rules,$(s))))

# TARGETS
define design_targets
.PHONY: synth-$(1) floorplan-$(1) gpl-$(1) place-$(1) picture-$(1) equivalence-$(1) equivalence-release-$(1)
synth-$(1): $(call result,$(1),synth)
floorplan-$(1): $(call result,$(1),pdn)
gpl-$(1): $(call result,$(1),gpl)
place-$(1): $(call result,$(1),dp)

picture-$(1): $(call result,$(1),dp)
	@$$(call picture_command,$(1),build/$(1)/results/base/3_place.def,build/$(1)/$(1)_placed.png)

equivalence-$(1): $(call result,$(1),gpl)
	@$$(call equivalence_command,$(1),build/$(1)/results/base/3_3_place_gp.v)

# The same netlist against the RTL of the release before, from its commit: equal at every port,
# cycle for cycle from reset, where a change of the RTL is meant to keep the function.
equivalence-release-$(1): $(call result,$(1),gpl)
	@rm -rf build/$(1)/release_rtl && mkdir -p build/$(1)/release_rtl
	@git archive $(RELEASE_BEFORE) rtl | tar -x -C build/$(1)/release_rtl
	@$$(call equivalence_command,$(1),build/$(1)/results/base/3_3_place_gp.v, \
	  $$(addprefix build/$(1)/release_rtl/,$$(call sources,$(1))),equivalence_release)
	@echo "$(1): the netlist through global placement is equivalent to the RTL of $(RELEASE_BEFORE)"
endef

# Release whose function the RTL keeps (2.0)
RELEASE_BEFORE := 6da480f

$(foreach d,$(DESIGNS),$(eval $(call design_targets,$(d))))

# UNITS AGAINST THE RELEASE BEFORE
# Where the proof of a whole level against the release before stays undecided, the module that holds
# every change of the RTL is proved alone. It is synthesized from this RTL with every input free,
# the port index too, so that the partition's four copies and the top's local port are all one
# case, and held against the RTL of the release before at every port, cycle for cycle from reset.
# UNIT_BAD names an edited copy of one source of this RTL that stands in for it.
UNITS := rtr_port_logic rtr_output_port rtr_route_queue rtr_link_rx
SOURCES_rtr_port_logic = $(filter-out rtl/rtr_port.sv,$(call json_files,$(call design_json,rtr_port)))
SOURCES_rtr_output_port := rtl/rtr_sizes_pkg.sv rtl/rtr_secded_pkg.sv rtl/rtr_output_port.sv
SOURCES_rtr_route_queue := rtl/rtr_sizes_pkg.sv rtl/rtr_route_queue.sv
SOURCES_rtr_link_rx := rtl/rtr_sizes_pkg.sv rtl/rtr_secded_pkg.sv rtl/rtr_link_rx.sv
$(foreach u,$(UNITS),$(eval SDC_$(u) := constraints/units/$(u).sdc)$(eval blackboxes_$(u) :=))
unit_sources = $(if $(UNIT_BAD),$(foreach f,$(call sources,$(1)),$(if $(filter $(notdir $(f)),$(notdir $(UNIT_BAD))),$(UNIT_BAD),$(f))),$(call sources,$(1)))
# $(1) unit
unit_synth = rm -rf build/$(1) && mkdir -p build/$(1)/synth build/$(1)/logs build/$(1)/release_rtl && \
  $(call synth_command,$(1),$(call unit_sources,$(1)),$(call constraints,$(1)),$(blackboxes_$(1)))

.PHONY: $(addprefix equivalence-release-unit-,$(UNITS))
$(addprefix equivalence-release-unit-,$(UNITS)): equivalence-release-unit-%:
	@$(call unit_synth,$*)
	@git archive $(RELEASE_BEFORE) rtl | tar -x -C build/$*/release_rtl
	@$(call equivalence_command,$*,build/$*/synth/netlist.v, \
	  $(addprefix build/$*/release_rtl/,$(call sources,$*)),equivalence_release)
	@echo "$*: this RTL, synthesized alone, is equivalent to the RTL of $(RELEASE_BEFORE)"

# MUTANTS PROVED
# A mutant that sign-off's draw leaves alive, applied by hand to one file
# (tests/cases/mutant.UNIT.FILE.NAME.rtl.sed), is proved unseen at the ports of the unit that holds
# it: the unit synthesized with the edit is equal to the edited RTL, so synthesis kept the edit, and
# to this RTL, so no input sequence from reset tells them apart. A module proved so changes no
# output in any instance. A mutant that either proof does not settle stays an argued survivor; the
# target then fails and names it. The bad inputs (tests/cases/mutant_bad.*) are edits that change
# an output, which must not be proved.
MUTANT_CASES := $(notdir $(wildcard tests/cases/mutant.*))
MUTANT_BAD_CASES := $(notdir $(wildcard tests/cases/mutant_bad.*))
.PHONY: mutant-proofs check-mutant-proof-cases
mutant-proofs:
	@mkdir -p $(CI_OUT)/mutants; status=0; for case in $(MUTANT_CASES); do \
	  $(MAKE) --no-print-directory prove-$$case > $(CI_OUT)/mutants/$$case.log 2>&1 || status=1; \
	  grep -m 1 -E '^(proved|NOT PROVED) ' $(CI_OUT)/mutants/$$case.log || tail -n 1 $(CI_OUT)/mutants/$$case.log; \
	done; exit $$status
check-mutant-proof-cases:
	@mkdir -p $(CI_OUT)/mutants; status=0; for case in $(MUTANT_BAD_CASES); do \
	  log=$(CI_OUT)/mutants/$$case.log; \
	  if $(MAKE) --no-print-directory prove-$$case > $$log 2>&1; then \
	    echo "NOT CAUGHT $$case: proved, see $$log"; status=1; \
	  elif grep -q "^NOT PROVED .*against this RTL NOT-EQUIVALENT (exit 1)" $$log; then \
	    echo "caught $$case: $$(grep -m 1 '^NOT PROVED' $$log | sed 's/.*: //')"; \
	  else \
	    echo "NOT CAUGHT $$case: no verdict of difference, see $$log"; status=1; \
	  fi; \
	done; exit $$status
# $* is KIND.UNIT.FILE.NAME
prove-%.rtl.sed:
	@mkdir -p $(CI_OUT)/mutants
	@$(call edit_case,$*.rtl.sed,rtl/$(word 3,$(subst ., ,$*)).sv,$(CI_OUT)/mutants/$(word 3,$(subst ., ,$*)).sv)
	@unit=$(word 2,$(subst ., ,$*)); edited=$(CI_OUT)/mutants/$(word 3,$(subst ., ,$*)).sv; \
	$(MAKE) --no-print-directory unit-synth-$$unit UNIT_BAD=$$edited && \
	verdict() { grep -o -m 1 'Verdict: [A-Z-]* (exit [0-9])' build/$$unit/$$1/eqcheck.log || echo "no verdict"; }; \
	$(MAKE) --no-print-directory unit-equal-$$unit UNIT_REFERENCE=$$edited \
	  UNIT_FOLDER=equivalence_mutant_edited > /dev/null 2>&1; with_edit=$$(verdict equivalence_mutant_edited); \
	$(MAKE) --no-print-directory unit-equal-$$unit UNIT_FOLDER=equivalence_mutant_this > /dev/null 2>&1; \
	this=$$(verdict equivalence_mutant_this); \
	if [ "$$with_edit" = "Verdict: EQUIVALENT (exit 0)" ] && [ "$$this" = "Verdict: EQUIVALENT (exit 0)" ]; then \
	  echo "proved $*: unseen at the ports of $$unit"; \
	else \
	  echo "NOT PROVED $*: against the edited RTL $${with_edit#Verdict: }, against this RTL $${this#Verdict: }"; false; \
	fi
unit-synth-%:
	@$(call unit_synth,$*)
# $(UNIT_REFERENCE) stands in for its file among this RTL's sources in the reference.
unit-equal-%:
	@$(call equivalence_command,$*,build/$*/synth/netlist.v, \
	  $(foreach f,$(call sources,$*),$(if $(filter $(notdir $(f)),$(notdir $(UNIT_REFERENCE))),$(UNIT_REFERENCE),$(f))),$(UNIT_FOLDER))

# Bad inputs: each case edits one file of this RTL, named by its second field, and the unit must
# then be found not equivalent, with the check's verdict, not an error of the run.
EQUIVALENCE_CASES := $(notdir $(wildcard tests/cases/equivalence.*))
.PHONY: check-equivalence-cases
check-equivalence-cases: $(addprefix case-,$(EQUIVALENCE_CASES))
case-equivalence.%.rtl.sed:
	@mkdir -p $(CI_OUT)/cases/equivalence
	@$(call edit_case,equivalence.$*.rtl.sed,rtl/$(word 1,$(subst ., ,$*)).sv,$(CI_OUT)/cases/equivalence/$(word 1,$(subst ., ,$*)).sv)
	@log=$(CI_OUT)/cases/equivalence.$*.log; \
	if $(MAKE) --no-print-directory equivalence-release-unit-rtr_port_logic \
	  UNIT_BAD=$(CI_OUT)/cases/equivalence/$(word 1,$(subst ., ,$*)).sv > $$log 2>&1; then \
	  echo "NOT CAUGHT equivalence.$*.rtl.sed: found equivalent, see $$log"; false; \
	elif verdict=$$(grep -m 1 'Verdict: NOT-EQUIVALENT (exit 1)' build/rtr_port_logic/equivalence_release/eqcheck.log); then \
	  echo "caught equivalence.$*.rtl.sed: $${verdict#*Verdict: }" | cut -c 1-160; \
	else \
	  echo "NOT CAUGHT equivalence.$*.rtl.sed: no verdict of difference, see $$log"; false; \
	fi

# Routed layout, its picture, and the partition's views for the level above
define routed_targets
.PHONY: cts-$(1) grt-$(1) route-$(1) final-$(1) views-$(1) picture-routed-$(1)
cts-$(1): $(call result,$(1),cts)
grt-$(1): $(call result,$(1),grt)
route-$(1): $(call result,$(1),route)
final-$(1): $(call result,$(1),final)
views-$(1): build/$(1)/results/base/$(1).lef

build/$(1)/stamps/views.sha256: FORCE
	$$(call update_hash,$$@,$$(call digest_layout,$(1),views))

build/$(1)/results/base/$(1).lef: build/$(1)/stamps/views.sha256 $(call result,$(1),final)
	$$(call run_stage,$(1),views,$$(call views_command,$(1)))

picture-routed-$(1): $(call result,$(1),final)
	@$$(call picture_command,$(1),build/$(1)/results/base/6_final.def,build/$(1)/$(1)_routed.png)
endef

$(eval $(call routed_targets,rtr_port))

# TOP LEVEL
# Each level's own scripts by stage, hashed with the shared ones. A level's wire values are read at
# every stage, so a new fit redoes the level from its floorplan.
scripts_floorplan_hutchel_rtr := flow/scripts/top_outline.tcl flow/hutchel_rtr/wire_rc.tcl
scripts_floorplan_rtr_port := flow/rtr_port/wire_rc.tcl
scripts_macros_hutchel_rtr := flow/scripts/top_macros.tcl tools/layout_settings_top.tcl
scripts_pdn_hutchel_rtr := flow/scripts/top_pins.tcl flow/scripts/top_pdn.tcl
scripts_gpl_hutchel_rtr := flow/scripts/top_global_place.tcl flow/scripts/top_global_place_done.tcl
scripts_resize_hutchel_rtr := flow/scripts/top_repair.tcl flow/scripts/top_fences.tcl
scripts_dp_hutchel_rtr := flow/scripts/top_detail_place.tcl
scripts_cts_rtr_port := flow/rtr_port/repair_guard.sdc
scripts_cts_hutchel_rtr := flow/scripts/top_fences.tcl flow/scripts/clock_balance.tcl flow/hutchel_rtr/repair_guard.sdc

# Clock tree to GDS. The partition's routed views and GDS must exist by then.
scripts_final_hutchel_rtr := flow/scripts/upper_metal_rc.tcl flow/scripts/gds_shared_cells.py

.PHONY: cts-hutchel_rtr grt-hutchel_rtr route-hutchel_rtr final-hutchel_rtr
cts-hutchel_rtr: $(call result,hutchel_rtr,cts)
grt-hutchel_rtr: $(call result,hutchel_rtr,grt)
route-hutchel_rtr: $(call result,hutchel_rtr,route)
final-hutchel_rtr: $(call result,hutchel_rtr,final)

# The top reads the partition's routed views once they are written, and until then an abstract and
# timing views of its placed database.
partition_results := build/rtr_port/results/base
partition_abstract := build/hutchel_rtr/abstract
partition_views := $(if $(wildcard $(partition_results)/rtr_port.lef),$(partition_results),$(partition_abstract))
export PARTITION_VIEWS := $(CURDIR)/$(partition_views)
picture_lefs += $(if $(filter hutchel_rtr,$(1)),$(PARTITION_VIEWS)/rtr_port.lef)

# The top takes the partition's placed database as it stands and builds it only when it is missing,
# so that a run of the top never redoes the partition's stages. The full path keeps it apart from
# the stage rules.
partition_database := $(CURDIR)/$(partition_results)/3_place.odb
$(partition_database):
	$(MAKE) --no-print-directory place-rtr_port

$(partition_abstract)/rtr_port.lef: $(partition_database) $(call constraints,rtr_port) \
    flow/scripts/top_abstract.tcl flow/rtr_port/wire_rc.tcl
	$(call run_stage,hutchel_rtr,abstract,$(call abstract_command,$<,$(call constraints,rtr_port),$(partition_abstract)))

# The routed views are named by their full path too, so that the top never runs the partition's stages.
partition_lef := $(if $(filter $(partition_results),$(partition_views)),$(CURDIR)/)$(partition_views)/rtr_port.lef
build/hutchel_rtr/results/base/2_1_floorplan.odb: $(partition_lef) $(CURDIR)/build/hutchel_rtr/budget/rtr_port_slow.lib

# The partition's slow view with every arc held to its budget, for the top's flow. The view comes
# with the abstract or the routed views.
$(PARTITION_VIEWS)/rtr_port_slow.lib: $(partition_lef) ;

# The partition's slow view with every arc held to its budget, for the top's flow. The requests and
# buffer read data are sized for 20 fF of the spine's wires, so those pins also keep their budget's
# load, and the grants and the crossbar's outputs reach the copies within a 40 ps transition. The
# view credits the top's setup margin at every pin. A view written again with the same content
# keeps the old file, so that the top's stages don't rerun.
$(CURDIR)/build/hutchel_rtr/budget/rtr_port_slow.lib: $(PARTITION_VIEWS)/rtr_port_slow.lib signoff/rtr_port.toml \
    signoff/rtr_port.limits.toml flow/scripts/budget_view.py flow/hutchel_rtr/config.mk Makefile
	python3 flow/scripts/budget_view.py --view $< --budgets signoff/rtr_port.toml \
	  --limits signoff/rtr_port.limits.toml --held 'sa_*' 'xb_src_*' 'xb_dst_*' --input-slew 40 \
	  --credit $(shell sed -n 's/^export SETUP_SLACK_MARGIN *= *//p' flow/hutchel_rtr/config.mk) --out $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The flow's merge reads the partition's GDS into a layout that holds the library cells and vias of
# the top already, and adds the partition's copy of each to the top's own. The final GDS is written
# again from the merged one with each of those cells once, and is removed when that step fails.
top_gds := $(call result,hutchel_rtr,final)
$(top_gds): build/hutchel_rtr/stamps/final.sha256 $(call result,hutchel_rtr,route) \
    $(CURDIR)/$(partition_results)/6_final.gds
	$(call run_stage,hutchel_rtr,final,$(call layout_command,hutchel_rtr,final))
	$(call run_stage,hutchel_rtr,gds,python3 flow/scripts/gds_shared_cells.py \
	  --merged build/hutchel_rtr/results/base/6_1_merged.gds --partition $(CURDIR)/$(partition_results)/6_final.gds \
	  --cell rtr_port --out $@ > build/hutchel_rtr/logs/gds.log 2>&1 || { cat build/hutchel_rtr/logs/gds.log; rm -f $@; false; })

.PHONY: abstract-rtr_port flat-timing
abstract-rtr_port: $(partition_abstract)/rtr_port.lef

# RELEASED LEVELS
# The project's checks after sign-off, the pictures and the hand-off read both routed levels.
released_results_rtr_port := build/rtr_port/results/base
released_results_hutchel_rtr := build/hutchel_rtr/results/base
released_synth_hutchel_rtr := build/hutchel_rtr/synth/netlist.v
released_tree := .
released_sources_hutchel_rtr = $(call json_files,design.json)

# PROJECT CHECKS
include flow/checks/flat.mk flow/checks/scan.mk flow/checks/targets.mk
include flow/checks/pins.mk
include flow/checks/handoff.mk
include flow/checks/gate_check.mk
include flow/checks/wire_rc.mk
include flow/checks/stage_cells.mk
include flow/checks/eco.mk
include flow/checks/spares.mk
include flow/checks/axi_reset_edge.mk

# The partition's drop is judged with its grid fed where the top's M7 straps reach it. The feed
# points come from the routed top and are committed, so that the partition's sign-off reads them
# without the top: run this after a change to the top's grid.
.PHONY: partition-feed
partition-feed: $(call result,hutchel_rtr,final)
	python3 flow/scripts/partition_feed.py --def build/hutchel_rtr/results/base/6_final.def \
	  --lef $(PARTITION_VIEWS)/rtr_port.lef --out signoff/rtr_port_feed.toml

# PICTURES
# Small pictures for the README and the documents, made from both routed levels: the routed DEF, and
# the placement in the GDS with the macros' outlines. The finished results are named by their full
# path, so that a picture never starts a layout stage.
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)
picture_resolution_hutchel_rtr := 0.25
picture_resolution_rtr_port := 0.15
doc_result = $(CURDIR)/$(released_results_$(1))/6_final.$(2)

$(foreach level,$(DESIGNS),$(call doc_result,$(level),def) $(call doc_result,$(level),gds)):
	@echo "$@ is missing: build the released layout of its level first"; false

define doc_picture_rules
doc/images/$(1)_routed.png: $(call doc_result,$(1),def)
	@PICTURE_RESOLUTION=$(picture_resolution_$(1)) $$(call picture_command,$(1),$$<,$$@)

doc/images/$(1).png: $(call doc_result,$(1),gds) flow/scripts/gds_picture.py
	@$(PICTURE_PYTHON) flow/scripts/gds_picture.py --gds $$< --lef $(synth_lefs) --out $$@
endef
$(foreach level,$(DESIGNS),$(eval $(call doc_picture_rules,$(level))))

# The links' bundles between our east edge and an identical neighbour's west edge, from the
# partition's abstract and the top's channel
doc/images/link_bit_order.svg: $(PARTITION_VIEWS)/rtr_port.lef $(call doc_result,hutchel_rtr,def) \
    flow/scripts/link_edge_picture.py
	python3 flow/scripts/link_edge_picture.py --lef $< --top-def $(word 2,$^) --out $@

.PHONY: doc-pictures
doc-pictures: $(foreach level,$(DESIGNS),doc/images/$(level)_routed.png doc/images/$(level).png) \
  doc/images/link_bit_order.svg

# SIGN-OFF
# Every level from its netlist to GDS and through the sign-off command, then the project's own
# scripts. The partition goes first, since the top reads its routed views; the top's layout is built
# while the partition's sign-off runs, and the top's sign-off follows, since it reads the partition's
# report. Each level is built by a make of its own, so that the top finds the partition's routed
# views when its floorplan starts. The benches run ahead of the targets, which read the bench's logs. Every step runs even when one fails, with
# its log in build/signoff/STEP.log, and the run fails if any did. SIGNOFF_FLAGS goes to every
# sign-off run: --release for a release run, --record to write the figures that the next runs are
# held to.
SIGNOFF_OUT := build/signoff
SIGNOFF_FLAGS ?=
SIGNOFF_THREADS_rtr_port := 6
SIGNOFF_THREADS_hutchel_rtr := 8
SIGNOFF_SCRIPTS := flat-timing scan-shift-rtr_port scan-shift-hutchel_rtr bench gate-check axi-reset-edge targets \
  check-pin-order \
  xcheck

.PHONY: signoff signoff-layout-rtr_port signoff-layout-hutchel_rtr signoff-run-%
signoff:
	@mkdir -p $(SIGNOFF_OUT); rm -f $(SIGNOFF_OUT)/summary.txt; \
	run_step() { \
	  echo "$$1: running"; \
	  if $(MAKE) --no-print-directory $$1 > $(SIGNOFF_OUT)/$$1.log 2>&1; then result=pass; else result=FAIL; fi; \
	  printf '%-28s %s\n' $$1 $$result | tee -a $(SIGNOFF_OUT)/summary.txt; \
	}; \
	run_step signoff-layout-rtr_port; \
	run_step signoff-run-rtr_port & run_step signoff-layout-hutchel_rtr; wait; \
	run_step signoff-run-hutchel_rtr; \
	for step in $(SIGNOFF_SCRIPTS); do run_step $$step; done; \
	echo "== sign-off summary"; cat $(SIGNOFF_OUT)/summary.txt; ! grep -q FAIL $(SIGNOFF_OUT)/summary.txt

signoff-layout-rtr_port:
	$(MAKE) --no-print-directory final-rtr_port views-rtr_port

signoff-layout-hutchel_rtr:
	$(MAKE) --no-print-directory final-hutchel_rtr

signoff-run-%:
	@mkdir -p $(SIGNOFF_OUT)
	@signoff run signoff/$*.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_THREADS_$*) --out $(SIGNOFF_OUT)/$* > $(SIGNOFF_OUT)/$*.txt 2>&1; \
	status=$$?; tail -n 40 $(SIGNOFF_OUT)/$*.txt; \
	tail -n 1 $(SIGNOFF_OUT)/$*.txt | grep -q '^SIGNOFF PASS' && [ $$status -eq 0 ]

# OTHER CHECKS
.PHONY: model bench mesh xcheck bench-cases
model:
	command -v rumur >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	$(MAKE) -C formal

bench:
	tb/run.sh

mesh:
	tb/run.sh mesh

xcheck:
	tb/run.sh xcheck

# The benches' own checks, each made to fail by an edited copy of one file
bench-cases:
	tb/run.sh cases

# CONTINUOUS INTEGRATION
# Every step runs even when an earlier one failed, so that one failure hides no other. A step whose
# input an earlier step did not make fails with it. Outputs and logs of the run go to build/ci.
# From RTL freeze on, coverage and mutants run at both levels.
CI_SIGNOFF_CHECKS_hutchel_rtr := lock,design,bench,coverage,mutants
CI_SIGNOFF_CHECKS_rtr_port := lock,design,bench,coverage,mutants
CI_THREADS := 8
CI_OUT := build/ci
# The benches' bad inputs take about 15 minutes of builds, so make bench-cases runs outside CI.
CI_STEPS := signoff-rtr_port signoff-hutchel_rtr flow-rtr_port equivalence-rtr_port early-rtr_port \
  early-hutchel_rtr floorplan check-cases scan-cases mesh xcheck gate-check unit-equivalence axi-reset-edge

.PHONY: ci check-cases ci-mesh ci-xcheck
ci:
	@mkdir -p $(CI_OUT)
	@rm -f $(CI_OUT)/summary.txt; passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory THREADS=$(CI_THREADS) ci-$$step; then \
	    result=pass; passed=$$((passed + 1)); \
	  else \
	    result=FAIL; failed=$$((failed + 1)); \
	  fi; \
	  printf '%-22s %-5s %6d s\n' $$step $$result $$(( $$(date +%s) - start )) >> $(CI_OUT)/summary.txt; \
	done; \
	echo "$$passed passed, $$failed failed" >> $(CI_OUT)/summary.txt; \
	echo "== summary"; cat $(CI_OUT)/summary.txt; \
	[ $$failed -eq 0 ]

# Sign-off verdict: the last line must be SIGNOFF PASS or PARTIAL, and the exit code 0.
# $(1) arguments, $(2) output file
signoff_verdict = signoff run $(1) > $(2) 2>&1; status=$$?; cat $(2); \
  tail -n 1 $(2) | grep -Eq '^SIGNOFF (PASS|PARTIAL)' && [ $$status -eq 0 ]

ci-signoff-%:
	@mkdir -p $(CI_OUT)/signoff
	@$(call signoff_verdict,signoff/$*.toml --only $(CI_SIGNOFF_CHECKS_$*) -j $(THREADS) \
	  --out $(CI_OUT)/signoff/$*,$(CI_OUT)/signoff/$*.txt)

# Flow gate on the database of global placement, once for each mode's constraints.
# $(1) design, $(2) constraint files, $(3) DEF to write or nothing, $(4) bad input or nothing
gate_run = GATE_DATABASE=$(layout_result_gpl) GATE_SDC="$(abspath $(2))" GATE_DEF="$(3)" GATE_EDIT="$(4)" \
  $(call layout_make,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/checks/flow_gate.tcl \
  LOG_DIR=$(CURDIR)/$(CI_OUT)/$(1) RUN_LOG_NAME_STEM=flow_gate

ci-flow-%: gpl-%
	@mkdir -p $(CI_OUT)/$*
	@rm -f $(CI_OUT)/$*/placed.def; status=0; \
	for sdc in $(wildcard constraints/$*/*.sdc); do \
	  log=$(CI_OUT)/$*/gate_$$(basename $$sdc .sdc).log; \
	  echo "$* flow gate with $$sdc"; \
	  $(call gate_run,$*,$$sdc,$(CURDIR)/$(CI_OUT)/$*/placed.def,) > $$log 2>&1 || status=1; \
	  grep -E '^(FAIL|FLOW GATE)' $$log; \
	  grep -q '^FLOW GATE PASS' $$log || status=1; \
	done; \
	exit $$status

ci-mesh:
	tb/run.sh mesh

# The scan check's bad inputs, on the netlist of global placement, whose chains are stitched
ci-scan-cases: gpl-rtr_port
	@$(MAKE) --no-print-directory check-scan-cases SCAN_CASE_NETLIST=build/rtr_port/results/base/3_3_place_gp.v

ci-xcheck:
	tb/run.sh xcheck

ci-gate-check: gate-check

ci-axi-reset-edge:
	@status=0; \
	$(MAKE) --no-print-directory axi-reset-edge || status=1; \
	$(MAKE) --no-print-directory check-axi-reset-edge-cases || status=1; \
	exit $$status

# The port logic against the release before: its bad inputs and those of the mutant proofs first,
# then the proof itself, whose folder the bad inputs share.
ci-unit-equivalence:
	@$(MAKE) --no-print-directory -k check-equivalence-cases; status=$$?; \
	$(MAKE) --no-print-directory check-mutant-proof-cases || status=1; \
	$(MAKE) --no-print-directory equivalence-release-unit-rtr_port_logic || status=1; \
	exit $$status

ci-equivalence-%: equivalence-%
	@echo "$* netlist after global placement proved equal to the RTL"

# Early sign-off on the placed partition and on the synthesized top
early_rtr_port := $(CI_OUT)/rtr_port/placed.def
early_hutchel_rtr := $(call result_synth,hutchel_rtr)
ci-early-hutchel_rtr: synth-hutchel_rtr

ci-early-%:
	@mkdir -p $(CI_OUT)/early
	@$(call signoff_verdict,signoff/$*.toml --early $(early_$*) -j $(THREADS) \
	  --out $(CI_OUT)/early/$*,$(CI_OUT)/early/$*.txt)

# Floorplan and scan targets on the placed partition, and the routing layers of both levels
# $(1) level, $(2) flow settings, $(3) placed design and its netlist, if any
floorplan_check = python3 flow/checks/floorplan_check.py --level $(1) --config $(2) \
  --limits signoff/$(1).limits.toml --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(synth_lefs) $(3)
placed_rtr_port = --def $(1) --netlist $(call result_synth,rtr_port)

ci-floorplan:
	@status=0; \
	$(call floorplan_check,rtr_port,flow/rtr_port/config.mk,$(call placed_rtr_port,$(early_rtr_port))) || status=1; \
	$(call floorplan_check,hutchel_rtr,flow/hutchel_rtr/config.mk,) || status=1; \
	exit $$status

# BAD INPUTS
# Each file of tests/cases is named CHECK.RULE.NAME and must make its check fail on RULE.
CASES := $(notdir $(wildcard tests/cases/floorplan.* tests/cases/flow_gate.* tests/cases/spares.*))

ci-check-cases: check-cases

check-cases:
	@test -f $(early_rtr_port) || { echo "$(early_rtr_port) is missing: run make ci-flow-rtr_port first"; false; }
	@mkdir -p $(CI_OUT)/cases; missed=0; \
	for case in $(CASES); do \
	  $(MAKE) --no-print-directory case-$$case || missed=$$((missed + 1)); \
	done; \
	echo "$(words $(CASES)) bad inputs, $$missed not caught"; \
	[ $$missed -eq 0 ]

# $(1) case, $(2) command
expect_failure = log=$(CI_OUT)/cases/$(1).log; rule=$$(echo $(1) | cut -d. -f2); \
  if $(2) > $$log 2>&1; then status=0; else status=1; fi; \
  if [ $$status -eq 1 ] && grep -q "^FAIL $$rule:" $$log; then \
    echo "caught $(1): $$(grep -m 1 "^FAIL $$rule:" $$log)"; \
  else \
    echo "NOT CAUGHT $(1), see $$log"; false; \
  fi

# $(1) case, $(2) file that the case edits, $(3) edited copy
edit_case = sed -f tests/cases/$(1) $(2) > $(3) && if cmp -s $(2) $(3); then echo "NOT CAUGHT $(1), it changes nothing"; false; fi

case-flow_gate.%.tcl:
	@$(call expect_failure,flow_gate.$*.tcl,$(call gate_run,rtr_port,$(call constraints,rtr_port),,$(CURDIR)/tests/cases/flow_gate.$*.tcl))

case-flow_gate.%.sdc:
	@$(call expect_failure,flow_gate.$*.sdc,$(call gate_run,rtr_port,$(call constraints,rtr_port) tests/cases/flow_gate.$*.sdc,,))

# A spare case edits the placed partition and must change its spare list.
case-spares.%.tcl:
	@log=$(CI_OUT)/cases/spares.$*.log; \
	if ( $(call spare_check,rtr_port,gpl,$(CURDIR)/$(CI_OUT)/cases/spares.$*.tsv,$(CURDIR)/tests/cases/spares.$*.tcl) ) > $$log 2>&1; then \
	  echo "NOT CAUGHT spares.$*.tcl, see $$log"; false; \
	elif grep -q 'spare list differs' $$log; then \
	  echo "caught spares.$*.tcl: $$(grep -m 1 '^[<>]' $$log | cut -f 1,2)"; \
	else \
	  echo "NOT CAUGHT spares.$*.tcl, no difference reported, see $$log"; false; \
	fi

case-floorplan.%.def.sed:
	@$(call edit_case,floorplan.$*.def.sed,$(early_rtr_port),$(CI_OUT)/cases/floorplan.$*.def)
	@$(call expect_failure,floorplan.$*.def.sed,$(call floorplan_check,rtr_port,flow/rtr_port/config.mk,$(call placed_rtr_port,$(CI_OUT)/cases/floorplan.$*.def)))

case-floorplan.%.config.sed:
	@$(call edit_case,floorplan.$*.config.sed,flow/rtr_port/config.mk,$(CI_OUT)/cases/floorplan.$*.mk)
	@$(call expect_failure,floorplan.$*.config.sed,$(call floorplan_check,rtr_port,$(CI_OUT)/cases/floorplan.$*.mk,$(call placed_rtr_port,$(early_rtr_port))))
