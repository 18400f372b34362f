include tools/flat.mk

# FLAT TIMING
# Both levels' routed netlists and extracted parasitics, timed as one design. FLAT_PARTITION_SDC
# names the partition budgets that the boundary and the loop are held to. The routed databases are
# named by their full path, so that a flat run never starts a layout stage.
flat_folder := build/hutchel_rtr/flat
FLAT_PARTITION_SDC ?= $(call constraints,rtr_port)
flat_result = $(CURDIR)/$(released_results_$(1))/6_final.$(2)
flat_netlists := $(flat_folder)/rtr_port.v $(flat_folder)/hutchel_rtr.v

$(call flat_result,rtr_port,odb) $(call flat_result,hutchel_rtr,odb):
	@echo "FAIL views: $@ is missing: build the released layout first (make final-rtr_port, make final-hutchel_rtr)"; false

# One rule a level, since each level's released results stand in a folder of their own.
define flat_netlist_rule
$(flat_folder)/$(1).v: $(call flat_result,$(1),odb) flow/scripts/top_flat_views.tcl
	@mkdir -p $(flat_folder)
	$$(call run_stage,hutchel_rtr,$(1) netlist,$$(call flat_views_command,$$<,$(flat_folder),$(1)))
endef
$(foreach level,rtr_port hutchel_rtr,$(eval $(call flat_netlist_rule,$(level))))

# $(1) partition SDC, $(2) report, $(3) top level's parasitics
flat_check = $(call flat_timing_command,$(flat_netlists),$(3),$(call flat_result,rtr_port,spef),$(1),$(2))

.PHONY: flat-timing
flat-timing: $(flat_netlists)
	@$(call flat_check,$(FLAT_PARTITION_SDC),$(CURDIR)/$(flat_folder)/flat.rpt,$(call flat_result,hutchel_rtr,spef))

# BAD INPUTS
# Each tests/cases/flat.RULE.NAME edits the partition's constraints or the top's parasitics and must
# make the flat check fail on RULE. The netlists and the report of the real run are reused: a case is
# caught only by a failure on RULE that the real run does not report, since the real design may
# already fail some budgets.
FLAT_CASES := $(notdir $(wildcard tests/cases/flat.*))
flat_case_folder := build/flat_cases
flat_baseline := $(flat_folder)/flat.rpt

.PHONY: check-flat-cases
check-flat-cases: $(flat_netlists)
	@test -n "$(FLAT_CASES)" || { echo "no tests/cases/flat.* to run"; false; }
	@test -f $(flat_baseline) || { echo "$(flat_baseline) is missing: run make flat-timing first"; false; }
	@mkdir -p $(flat_case_folder); missed=0; \
	for case in $(FLAT_CASES); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) case-$$case || missed=$$((missed + 1)); \
	done; \
	echo "$(words $(FLAT_CASES)) bad flat inputs, $$missed not caught"; \
	[ $$missed -eq 0 ]

# $(1) case, $(2) command
flat_expect_failure = log=$(flat_case_folder)/$(1).log; rule=$$(echo $(1) | cut -d. -f2); \
  test -f $(flat_baseline) || { echo "NOT CAUGHT $(1): $(flat_baseline) is missing"; exit 1; }; \
  if ( $(2) ) > $$log 2>&1; then status=0; else status=1; fi; \
  found=$$(grep "^FAIL $$rule:" $$log | grep -vxF -f <(grep "^FAIL " $(flat_baseline)) | head -n 1); \
  if [ $$status -eq 1 ] && [ -n "$$found" ]; then \
    echo "caught $(1): $$found" | cut -c 1-200; \
  else \
    echo "NOT CAUGHT $(1), see $$log"; false; \
  fi

# $(1) case, $(2) file that the case edits, $(3) edited copy
flat_edit = sed -f tests/cases/$(1) $(2) > $(3) && \
  if cmp -s $(2) $(3); then echo "NOT CAUGHT $(1), it changes nothing"; false; fi

case-flat.%.sdc.sed: $(flat_netlists)
	@mkdir -p $(flat_case_folder)/flat.$*
	@$(call flat_edit,flat.$*.sdc.sed,$(FLAT_PARTITION_SDC),$(flat_case_folder)/flat.$*/func.sdc)
	@$(call flat_expect_failure,flat.$*.sdc.sed,$(call flat_check,$(flat_case_folder)/flat.$*/func.sdc,$(CURDIR)/$(flat_case_folder)/flat.$*/flat.rpt,$(call flat_result,hutchel_rtr,spef)))

case-flat.%.spef.sed: $(flat_netlists)
	@mkdir -p $(flat_case_folder)/flat.$*
	@$(call flat_edit,flat.$*.spef.sed,$(call flat_result,hutchel_rtr,spef),$(flat_case_folder)/flat.$*/hutchel_rtr.spef)
	@$(call flat_expect_failure,flat.$*.spef.sed,$(call flat_check,$(FLAT_PARTITION_SDC),$(CURDIR)/$(flat_case_folder)/flat.$*/flat.rpt,$(CURDIR)/$(flat_case_folder)/flat.$*/hutchel_rtr.spef))
