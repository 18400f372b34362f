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

scripts_floorplan := tools/flow.mk flow/scripts/floorplan.tcl flow/scripts/scan_swap.tcl
scripts_macros := flow/scripts/macros.tcl
scripts_taps := flow/scripts/taps.tcl
scripts_pdn := flow/scripts/pdn.tcl flow/scripts/pins.tcl
scripts_gpl := flow/scripts/scan_stitch.tcl
scripts_resize := flow/scripts/repair.tcl
scripts_dp := flow/scripts/detail_place.tcl

result_synth = build/$(1)/synth/netlist.v
result_layout = build/$(1)/results/base/$(layout_result_$(2))
result = $(if $(filter synth,$(2)),$(call result_synth,$(1)),$(call result_layout,$(1),$(2)))

# Lines of config.mk that set variables of one part of the flow
settings = sed -e ':join' -e '/\\$$/{N;s/\\\n//;b join}' flow/$(1)/config.mk \
  | awk 'NR == FNR { skip[$$1] = 1; next } /^export/ { name = $$2; sub(/[?:]?=.*/, "", name); if (!(name in skip)) print }' \
    <($(FLOW_HOME)/scripts/non_stage_variables.py $(2)) -

digest_synth = { sha256sum $(call sources,$(1)) $(call constraints,$(1)) tools/synth.tcl tools/flow.mk; \
  echo SYNTH_EFFORT=$(SYNTH_EFFORT); } | sha256sum
digest_layout = { sha256sum $(scripts_$(2)); $(call settings,$(1),$(settings_part_$(2))); } | sha256sum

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
endef

$(foreach s,$(LAYOUT_STAGES),$(eval $(call layout_stage_rules,$(s))))

# TARGETS
define design_targets
.PHONY: synth-$(1) floorplan-$(1) gpl-$(1) place-$(1) picture-$(1) equivalence-$(1)
synth-$(1): $(call result,$(1),synth)
floorplan-$(1): $(call result,$(1),pdn)
gpl-$(1): $(call result,$(1),gpl)
place-$(1): $(call result,$(1),dp)

picture-$(1): $(call result,$(1),dp)
	@$$(call picture_command,$(1),build/$(1)/results/base/3_place.def,build/$(1)/$(1)_placed.png)

equivalence-$(1): $(call result,$(1),gpl)
	@$$(call equivalence_command,$(1),build/$(1)/results/base/3_3_place_gp.v)
endef

$(foreach d,$(DESIGNS),$(eval $(call design_targets,$(d))))

# OTHER CHECKS
.PHONY: model bench mesh
model:
	$(MAKE) -C formal

bench:
	tb/run.sh

mesh:
	tb/run.sh mesh
