# SCAN SHIFT
# The routed netlist of a level is traced chain by chain, and the trace gives the testbench that
# shifts a pattern through every chain at once. At the top each copy of the partition is read as a
# segment whose length and inversions come from the partition's own netlist, and the simulation runs
# the partition's gates inside each copy.
scan_models = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)) \
  sim/fakeregfile_32x46.sv
scan_netlist = $(released_results_$(1))/6_final.v

scan_partitions_rtr_port :=
scan_partitions_hutchel_rtr := $(call scan_netlist,rtr_port)

# Resets are held released, and both clocks of the top toggle together.
scan_holds_rtr_port := scan_en=1 test_mode=1 core_rst_n=1
scan_holds_hutchel_rtr := scan_en=1 test_mode=1 core_rst_n=1 axi_rst_n=1

# $(1) level, $(2) netlist to trace, $(3) flow settings, $(4) output folder, $(5) netlist to simulate
scan_trace = python3 flow/checks/scan_chains.py --netlist $(2) \
  $(foreach netlist,$(scan_partitions_$(1)),--partition $(netlist)) --config $(3) \
  --models $(scan_models) --out $(4) $(foreach hold,$(scan_holds_$(1)),--hold $(hold)) \
  $(if $(5),--simulate $(5))

# $(1) output folder
scan_shift = $(call scan_sim_command,$(1)/files.f,scan_shift_tb) > $(1)/shift.log 2>&1; status=$$?; \
  grep -e '^chain ' -e '^FAIL' -e '^SCAN SHIFT' -e 'rror' $(1)/shift.log; \
  [ $$status -eq 0 ] && grep -qx 'SCAN SHIFT PASS' $(1)/shift.log

# $(1) level, $(2) netlist to trace, $(3) flow settings, $(4) output folder, $(5) netlist to simulate
scan_check = for netlist in $(2) $(5) $(scan_partitions_$(1)); do \
    test -f $$netlist || { echo "FAIL parse: $$netlist is missing"; exit 1; }; \
  done; \
  mkdir -p $(4); \
  $(call scan_trace,$(1),$(2),$(3),$(4),$(5)) && { $(call scan_shift,$(4)); }

define scan_targets
.PHONY: scan-shift-$(1)
scan-shift-$(1):
	@$$(call scan_check,$(1),$(call scan_netlist,$(1)),flow/$(1)/config.mk,build/$(1)/scan,)
endef

$(foreach level,rtr_port hutchel_rtr,$(eval $(call scan_targets,$(level))))

# BAD INPUTS
# Each tests/cases/scan.RULE.NAME edits the partition's netlist or settings and must make the check
# fail on RULE. A shift case traces the unedited netlist and simulates the edited one.
SCAN_CASES := $(notdir $(wildcard tests/cases/scan.*))
SCAN_CASE_NETLIST ?= $(call scan_netlist,rtr_port)
scan_case_folder := build/rtr_port/scan/cases

.PHONY: check-scan-cases
check-scan-cases:
	@test -f $(SCAN_CASE_NETLIST) || { echo "$(SCAN_CASE_NETLIST) is missing: run make final-rtr_port first"; false; }
	@mkdir -p $(scan_case_folder); missed=0; \
	for case in $(SCAN_CASES); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) case-$$case || missed=$$((missed + 1)); \
	done; \
	echo "$(words $(SCAN_CASES)) bad scan inputs, $$missed not caught"; \
	[ $$missed -eq 0 ]

# $(1) case, $(2) command
scan_expect_failure = log=$(scan_case_folder)/$(1).log; rule=$$(echo $(1) | cut -d. -f2); \
  if ( $(2) ) > $$log 2>&1; then status=0; else status=1; fi; \
  if [ $$status -eq 1 ] && grep -q "^FAIL $$rule:" $$log; then \
    echo "caught $(1): $$(grep -m 1 "^FAIL $$rule:" $$log)"; \
  else \
    echo "NOT CAUGHT $(1), see $$log"; false; \
  fi

# $(1) case, $(2) file that the case edits, $(3) edited copy
scan_edit = sed -f tests/cases/$(1) $(2) > $(3) && \
  if cmp -s $(2) $(3); then echo "NOT CAUGHT $(1), it changes nothing"; false; fi

case-scan.shift.%.v.sed:
	@mkdir -p $(scan_case_folder)/scan.shift.$*
	@$(call scan_edit,scan.shift.$*.v.sed,$(SCAN_CASE_NETLIST),$(scan_case_folder)/scan.shift.$*.v)
	@$(call scan_expect_failure,scan.shift.$*.v.sed,$(call scan_check,rtr_port,$(SCAN_CASE_NETLIST),flow/rtr_port/config.mk,$(scan_case_folder)/scan.shift.$*,$(scan_case_folder)/scan.shift.$*.v))

case-scan.%.v.sed:
	@mkdir -p $(scan_case_folder)/scan.$*
	@$(call scan_edit,scan.$*.v.sed,$(SCAN_CASE_NETLIST),$(scan_case_folder)/scan.$*.v)
	@$(call scan_expect_failure,scan.$*.v.sed,$(call scan_check,rtr_port,$(scan_case_folder)/scan.$*.v,flow/rtr_port/config.mk,$(scan_case_folder)/scan.$*,))

case-scan.%.config.sed:
	@mkdir -p $(scan_case_folder)/scan.$*
	@$(call scan_edit,scan.$*.config.sed,flow/rtr_port/config.mk,$(scan_case_folder)/scan.$*.mk)
	@$(call scan_expect_failure,scan.$*.config.sed,$(call scan_check,rtr_port,$(SCAN_CASE_NETLIST),$(scan_case_folder)/scan.$*.mk,$(scan_case_folder)/scan.$*,))
