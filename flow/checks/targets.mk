include tools/checks.mk

# TARGETS
# Targets of the specification that sign-off does not measure, on both finished levels, in the
# bench's logs (make bench) and in flat timing's clock arrivals (make flat-timing). Outputs go to
# build/targets.
TARGETS_OUT := build/targets
targets_results = $(released_results_$(1))
targets_blocks_rtr_port :=
targets_blocks_hutchel_rtr = $(PARTITION_VIEWS)/rtr_port

.PHONY: targets check-target-cases

# Clock figures of each finished level. The rule names none of the stage results, so that it never
# runs the flow.
targets_clock_inputs := 6_final.odb 6_final.sdc 6_final.spef
define targets_clock_rule
$(TARGETS_OUT)/$(1)_clocks.txt: $(wildcard $(addprefix $(call targets_results,$(1))/,$(targets_clock_inputs))) \
    flow/checks/clock_figures.tcl
	@for file in $(targets_clock_inputs); do \
	  test -f $(call targets_results,$(1))/$$$$file || { echo "$(1): $$$$file is missing, run make final-$(1) first"; exit 1; }; \
	done
	@mkdir -p $(TARGETS_OUT)
	@echo "$(1) clock figures"
	@$$(call clock_figures_command,$(CURDIR)/$(call targets_results,$(1)),$(targets_blocks_$(1)),$(CURDIR)/$$@)
endef
$(foreach level,rtr_port hutchel_rtr,$(eval $(call targets_clock_rule,$(level))))

# The bench's logs are read as they are, and must be newer than everything that the bench reads.
targets_bench_inputs = $(released_sources_hutchel_rtr) $(wildcard $(released_tree)/tb/*.sv $(released_tree)/sim/*.sv \
  $(released_tree)/model/*.sv) $(released_tree)/tb/run.sh

# Flat timing writes the clock arrivals of the loop's registers (make flat-timing).
targets_loop_clocks := build/hutchel_rtr/flat/loop_clocks.txt

# $(1) options that replace inputs as built
targets_check = python3 flow/checks/targets.py --settings flow/checks/targets.toml \
  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(synth_lefs) \
  --top-def $(call targets_results,hutchel_rtr)/6_final.def \
  --partition-def $(call targets_results,rtr_port)/6_final.def \
  --top-netlist $(released_synth_hutchel_rtr) --partition-netlist $(call result_synth,rtr_port) \
  --top-clocks $(TARGETS_OUT)/hutchel_rtr_clocks.txt --partition-clocks $(TARGETS_OUT)/rtr_port_clocks.txt \
  --top-limits signoff/hutchel_rtr.limits.toml --partition-limits signoff/rtr_port.limits.toml \
  --bench $(released_tree)/build/bench --bench-inputs $(targets_bench_inputs) --loop-clocks $(targets_loop_clocks) $(1)

targets_inputs := $(TARGETS_OUT)/rtr_port_clocks.txt $(TARGETS_OUT)/hutchel_rtr_clocks.txt

targets: $(targets_inputs)
	@$(call targets_check,) > $(TARGETS_OUT)/targets.txt 2>&1; status=$$?; cat $(TARGETS_OUT)/targets.txt; \
	exit $$status

# BAD TARGET INPUTS
# Each file tests/cases/targets.RULE.NAME.INPUT.sed edits one input, and must make the check fail on
# RULE. A rule that fails already on the inputs as built proves nothing, so such a case is not caught.
TARGET_CASES := $(notdir $(wildcard tests/cases/targets.*.sed))

# $(1) case, $(2) input that it edits, $(3) option that takes the edited copy, or its folder when
# $(4) is folder
targets_case = rule=$$(echo $(1) | cut -d. -f2); folder=$(TARGETS_OUT)/cases/$(basename $(1)); \
  log=$$folder.log; edited=$$folder/$(notdir $(2)); \
  if grep -q "^FAIL $$rule:" $(TARGETS_OUT)/cases/as_built.log; then \
    echo "NOT CAUGHT $(1), $$rule fails on the inputs as built"; exit 1; \
  fi; \
  rm -rf $$folder && mkdir -p $$folder && sed -f tests/cases/$(1) $(2) > $$edited || exit 1; \
  if cmp -s $(2) $$edited; then echo "NOT CAUGHT $(1), it changes nothing"; exit 1; fi; \
  if $(call targets_check,$(3) $(if $(filter folder,$(4)),$$folder,$$edited)) > $$log 2>&1; then \
    status=0; else status=1; fi; \
  if [ $$status -eq 1 ] && grep -q "^FAIL $$rule:" $$log; then \
    echo "caught $(1): $$(grep -m 1 "^FAIL $$rule:" $$log)"; \
  else \
    echo "NOT CAUGHT $(1), see $$log"; exit 1; \
  fi

# The input follows from the case's name. The edited workload log stands alone in its folder.
targets_case_by_name = $(strip \
  $(if $(filter %.top.def.sed,$(1)),$(call targets_case,$(1),$(call targets_results,hutchel_rtr)/6_final.def,--top-def,file), \
  $(if $(filter %.partition.def.sed,$(1)),$(call targets_case,$(1),$(call targets_results,rtr_port)/6_final.def,--partition-def,file), \
  $(if $(filter %.top.clocks.sed,$(1)),$(call targets_case,$(1),$(TARGETS_OUT)/hutchel_rtr_clocks.txt,--top-clocks,file), \
  $(if $(filter %.bench.sed,$(1)),$(call targets_case,$(1),$(released_tree)/build/bench/test=workload.log,--bench,folder), \
  $(if $(filter %.loop.sed,$(1)),$(call targets_case,$(1),$(targets_loop_clocks),--loop-clocks,file), \
  echo "NOT CAUGHT $(1), it names no input that the check reads"; exit 1))))))

targets_as_built = $(call targets_check,) > $(TARGETS_OUT)/cases/as_built.log 2>&1

check-target-cases: $(targets_inputs)
	@mkdir -p $(TARGETS_OUT)/cases
	@$(targets_as_built); missed=0; \
	$(foreach case,$(TARGET_CASES),( $(call targets_case_by_name,$(case)) ) || missed=$$((missed + 1)); ) \
	echo "$(words $(TARGET_CASES)) bad target inputs, $$missed not caught"; \
	[ $(words $(TARGET_CASES)) -gt 0 ] && [ $$missed -eq 0 ]

# One case, as the Makefile's check-cases names it
case-targets.%.sed: $(targets_inputs)
	@mkdir -p $(TARGETS_OUT)/cases
	@test -f $(TARGETS_OUT)/cases/as_built.log || $(targets_as_built) || true
	@$(call targets_case_by_name,targets.$*.sed)
