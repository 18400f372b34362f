include tools/eco.mk

# METAL-ONLY ECO
# A patch of spare gates and connections on a level's released routed layout. Its results stand in
# a variant folder of their own beside the released ones (build/LEVEL/results/ECO_VARIANT), with
# the views and the GDS that the level above and sign-off read. The top takes the partition of the
# same variant, so a partition's ECO is made at both levels: make eco-trial.
ECO_VARIANT ?= eco_trial
ECO_PATCH_rtr_port ?= tests/cases/eco_patch.trial.txt
ECO_PATCH_hutchel_rtr ?= tests/cases/eco_patch.trial_top.txt
eco_results = build/$(1)/results/$(2)
eco_work = build/eco/$(1)/$(2)
eco_partition := $(CURDIR)/$(call eco_results,rtr_port,$(ECO_VARIANT))

eco_settings_rtr_port :=
eco_settings_hutchel_rtr := PARTITION_VIEWS=$(eco_partition) ADDITIONAL_GDS=$(eco_partition)/6_final.gds

.PHONY: eco-rtr_port eco-hutchel_rtr eco-trial eco-flat-timing eco-targets check-eco-cases

# $(1) level
eco_stage = $(call run_stage,$(1),eco,$(call eco_command,$(1),$(released_results_$(1)),$(work),$(results),$(ECO_PATCH_$(1)),$(eco_settings_$(1))))
$(foreach level,rtr_port hutchel_rtr,$(eval eco-$(level): results := $(call eco_results,$(level),$(ECO_VARIANT))) \
  $(eval eco-$(level): work := $(call eco_work,$(level),$(ECO_VARIANT))))

eco-rtr_port:
	@test -f $(released_results_rtr_port)/6_final.odb || { echo "build the released partition first"; false; }
	$(call eco_stage,rtr_port)
	$(call run_stage,rtr_port,eco views,$(call eco_views_command,rtr_port,$(results),$(work)))
	$(call run_stage,rtr_port,eco gds,$(call eco_gds_command,rtr_port,$(results),$(work),))
	@cat $(results)/eco_figures.txt

# The top's own layout is merged with the partition's GDS of the variant, and each library cell is
# then held once, as in the flow's final stage.
eco-hutchel_rtr:
	@test -f $(released_results_hutchel_rtr)/6_final.odb || { echo "build the released top first"; false; }
	@test -f $(eco_partition)/6_final.gds || { echo "$(eco_partition)/6_final.gds is missing: run make eco-rtr_port"; false; }
	$(call eco_stage,hutchel_rtr)
	$(call run_stage,hutchel_rtr,eco gds,$(call eco_gds_command,hutchel_rtr,$(results),$(work),$(eco_settings_hutchel_rtr)))
	$(call run_stage,hutchel_rtr,eco gds cells,python3 flow/scripts/gds_shared_cells.py \
	  --merged $(results)/6_1_merged.gds --partition $(eco_partition)/6_final.gds --cell rtr_port \
	  --out $(results)/6_final.gds > $(work)/gds_cells.log 2>&1 \
	  || { cat $(work)/gds_cells.log; rm -f $(results)/6_final.gds; false; })
	@cat $(results)/eco_figures.txt

eco-trial:
	@$(MAKE) --no-print-directory eco-rtr_port
	@$(MAKE) --no-print-directory eco-hutchel_rtr

# Flat timing and the loop's skew target on the pair of the variant, each variant in a folder of
# its own (ECO_VARIANT=base times the released pair the same way)
eco_pair := released_results_rtr_port=$(call eco_results,rtr_port,$(ECO_VARIANT)) \
  released_results_hutchel_rtr=$(call eco_results,hutchel_rtr,$(ECO_VARIANT)) PARTITION_VIEWS=$(eco_partition)
eco_flat_folder := build/eco/flat/$(ECO_VARIANT)

eco-flat-timing:
	@$(MAKE) --no-print-directory flat-timing $(eco_pair) flat_folder=$(eco_flat_folder)

eco-targets:
	@$(MAKE) --no-print-directory targets $(eco_pair) TARGETS_OUT=build/eco/targets/$(ECO_VARIANT) \
	  targets_loop_clocks=$(eco_flat_folder)/loop_clocks.txt

# BAD PATCHES
# Each tests/cases/eco_patch.RULE.NAME.txt makes a change that is not metal-only. The stage applies
# it to the partition in a variant of its own, and the sign-off's frozen check must then fail RULE.
ECO_CASES := $(notdir $(wildcard tests/cases/eco_patch.*.*.txt))
eco_case_out := build/eco/cases

check-eco-cases:
	@test -n "$(ECO_CASES)" || { echo "no bad patches in tests/cases"; false; }
	@mkdir -p $(eco_case_out); missed=0; \
	for case in $(ECO_CASES); do \
	  $(MAKE) --no-print-directory eco-case-$$case || missed=$$((missed + 1)); \
	done; \
	echo "$(words $(ECO_CASES)) bad patches, $$missed not caught"; \
	[ $$missed -eq 0 ]

# The case is caught when the sign-off fails and its report holds RULE among the frozen check's
# failed items. $* is RULE.NAME.txt
eco_failed_items = python3 -c 'import json, sys; \
  items = json.load(open(sys.argv[1]))["checks"]["frozen"]["items"]; \
  print(" ".join(item["name"] for item in items if item["status"] == "fail"))' $(1)

eco-case-eco_patch.%:
	@variant=eco_case_$(word 2,$(subst ., ,$*)); rule=$(word 1,$(subst ., ,$*)); \
	out=$(eco_case_out)/$(basename $*); log=$$out.log; \
	mkdir -p $(eco_case_out); rm -rf $$out; \
	{ $(call eco_command,rtr_port,$(released_results_rtr_port),$(call eco_work,rtr_port,$$variant),$(call eco_results,rtr_port,$$variant),tests/cases/eco_patch.$*,) && \
	  signoff run signoff/rtr_port_eco.toml -D variant=$$variant --only frozen -j $(THREADS) --out $$out; } \
	  > $$log 2>&1; status=$$?; \
	failed=$$($(call eco_failed_items,$$out/report.json) 2>/dev/null); \
	if [ $$status -ne 0 ] && echo " $$failed " | grep -q " $$rule "; then \
	  echo "caught eco_patch.$*: $$(grep -m 1 '^FAIL  frozen' $$log)"; \
	else \
	  echo "NOT CAUGHT eco_patch.$*, see $$log"; false; \
	fi

# UNCHANGED TOP
# A partition's ECO leaves the top's own layout as released, so the top variant's DEF must equal the
# released one. Sign-off's frozen check refuses a start that equals the final layout (signoff/pending),
# and this comparison stands in for it. ECO_TOP_DEF names another DEF, for the bad input.
ECO_TOP_DEF ?= $(call eco_results,hutchel_rtr,$(ECO_VARIANT))/6_final.def
eco_top_released := $(released_results_hutchel_rtr)/6_final.def

.PHONY: eco-top-unchanged check-eco-top-cases
eco-top-unchanged:
	@for def in $(eco_top_released) $(ECO_TOP_DEF); do \
	  test -s $$def || { echo "FAIL files: $$def is missing"; exit 1; }; \
	done; \
	if cmp -s $(eco_top_released) $(ECO_TOP_DEF); then \
	  echo "ECO TOP UNCHANGED: $(ECO_TOP_DEF) equals the released top's DEF"; \
	else \
	  echo "FAIL top: $(ECO_TOP_DEF) differs from the released top's DEF at $$(cmp $(eco_top_released) $(ECO_TOP_DEF) | cut -d' ' -f 3-)"; \
	  false; \
	fi

# Each tests/cases/eco_top.RULE.NAME.def.sed edits the released top's DEF and must fail on RULE.
ECO_TOP_CASES := $(notdir $(wildcard tests/cases/eco_top.*.def.sed))
check-eco-top-cases:
	@test -n "$(ECO_TOP_CASES)" || { echo "no bad inputs for the unchanged top"; false; }
	@mkdir -p $(eco_case_out); missed=0; \
	for case in $(ECO_TOP_CASES); do \
	  copy=$(eco_case_out)/$${case%.sed}; sed -f tests/cases/$$case $(eco_top_released) > $$copy; \
	  rule=$$(echo $$case | cut -d. -f2); \
	  if $(MAKE) --no-print-directory eco-top-unchanged ECO_TOP_DEF=$$copy > $$copy.log 2>&1; then \
	    echo "NOT CAUGHT $$case, see $$copy.log"; missed=$$((missed + 1)); \
	  elif grep -q "^FAIL $$rule:" $$copy.log; then \
	    echo "caught $$case: $$(grep -m 1 "^FAIL $$rule:" $$copy.log | cut -c 1-160)"; \
	  else \
	    echo "NOT CAUGHT $$case, see $$copy.log"; missed=$$((missed + 1)); \
	  fi; \
	done; \
	echo "$(words $(ECO_TOP_CASES)) bad inputs for the unchanged top, $$missed not caught"; \
	[ $$missed -eq 0 ]
