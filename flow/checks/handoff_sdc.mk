# PLAIN SDC
# The tile's timer has none of the sign-off command's helpers, so the router reads each level's
# constraints on its routed database and writes them back with every value resolved. The helper
# picks each delay's reference register at the corner that is loaded, and the pick differs between
# corners, so there is a file for each mode and corner. The writing session also times the level
# from the constraints for the check.
handoff_modes := $(call handoff_setting,modes)
handoff_sdc_work := $(handoff_work)/sdc
handoff_sdc_reports := $(handoff_reports)/sdc
handoff_sdc_runs := $(foreach level,rtr_port hutchel_rtr,$(foreach mode,$(handoff_modes), \
  $(foreach corner,$(handoff_corners),$(level):$(mode):$(corner))))

# $(1) level, $(2) corner
handoff_sdc_libs = $(call handoff_libs,$(2)) $(call handoff_block_lib_$(1),$(2))

# $(1) level, $(2) mode, $(3) corner
define handoff_sdc_rules
$(handoff_sdc_work)/$(1)_$(2)_$(3).sdc $(handoff_sdc_reports)/$(1)_$(2)_$(3).constraints.tsv &: \
    $(call handoff_result,$(1),6_final.odb) $(call handoff_result,$(1),6_final.spef) constraints/$(1)/$(2).sdc \
    $(call handoff_block_lib_$(1),$(3)) flow/scripts/handoff_sdc.tcl
	@mkdir -p $(handoff_sdc_work) $(handoff_sdc_reports)
	@$$(call handoff_step,$(1) $(2) $(3) SDC,$$(call handoff_sdc_command,$$(word 1,$$^),$$(word 2,$$^), \
	  constraints/$(1)/$(2).sdc,$(call handoff_sdc_libs,$(1),$(3)),$(2) $(3),$(handoff_sdc_work)/$(1)_$(2)_$(3).sdc, \
	  $(handoff_sdc_reports)/$(1)_$(2)_$(3).constraints.tsv))

$(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc: $(handoff_sdc_work)/$(1)_$(2)_$(3).sdc
	@mkdir -p $$(dir $$@)
	cp $$< $$@

$(handoff_sdc_reports)/$(1)_$(2)_$(3).delivered.tsv: $(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc \
    $(call handoff_result,$(1),6_final.odb) $(call handoff_result,$(1),6_final.spef) \
    $(call handoff_block_lib_$(1),$(3)) flow/scripts/handoff_sdc.tcl
	@mkdir -p $$(dir $$@)
	@$$(call handoff_step,$(1) $(2) $(3) SDC timing,$$(call handoff_sdc_command,$$(word 2,$$^),$$(word 3,$$^),$$<, \
	  $(call handoff_sdc_libs,$(1),$(3)),$(2) $(3),,$$@))

$(handoff_sdc_reports)/$(1)_$(2)_$(3).opensta.tsv: $(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc \
    $(call handoff_result,$(1),6_final.v) $(call handoff_result,$(1),6_final.spef) \
    $(call handoff_block_lib_$(1),$(3)) flow/scripts/handoff_sdc_sta.tcl
	@mkdir -p $$(dir $$@)
	@$$(call handoff_step,$(1) $(2) $(3) SDC in OpenSTA,$$(call handoff_sdc_sta_command,$$(word 2,$$^),$$(word 3,$$^), \
	  $$<,$(call handoff_sdc_libs,$(1),$(3)),$(1),$(2) $(3),$$@))

# make takes these rules ahead of the general case rule of handoff.mk, whose stem is longer.
case-handoff.%.$(1)_$(2)_$(3).sdc.sed: $(handoff_sdc_reports)/$(1)_$(2)_$(3).constraints.tsv
	@$$(call handoff_sdc_case,handoff.$$*.$(1)_$(2)_$(3).sdc.sed,$(1),$(2),$(3),$$(firstword $$(subst ., ,$$*)))

case-handoff.%.$(1)_$(2)_$(3).sdc.py: $(handoff_sdc_reports)/$(1)_$(2)_$(3).constraints.tsv
	@$$(call handoff_sdc_case,handoff.$$*.$(1)_$(2)_$(3).sdc.py,$(1),$(2),$(3),$$(firstword $$(subst ., ,$$*)))
endef
$(foreach level,rtr_port hutchel_rtr,$(foreach mode,$(handoff_modes),$(foreach corner,$(handoff_corners), \
  $(eval $(call handoff_sdc_rules,$(level),$(mode),$(corner))))))

handoff_sdc_name = $(subst :,_,$(1))
handoff_sdc_files := $(foreach run,$(handoff_sdc_runs),$(HANDOFF)/$(firstword $(subst :, ,$(run)))/$(call handoff_sdc_name,$(run)).sdc)
handoff_sdc_tables := $(foreach run,$(handoff_sdc_runs),$(handoff_sdc_reports)/$(call handoff_sdc_name,$(run)).delivered.tsv \
  $(handoff_sdc_reports)/$(call handoff_sdc_name,$(run)).opensta.tsv)
HANDOFF_FILES += $(handoff_sdc_files)
handoff-views: $(handoff_sdc_files)
check-handoff: $(handoff_sdc_files) $(handoff_sdc_tables)

# SECOND READING
# OpenSTA reads each delivered file with the level's netlist, parasitics and the Liberty of the corner,
# as a timer of the tile would, and its endpoint slacks are held to the router's from the constraints.
HANDOFF_STA := sta
handoff_sta_threads := 4
handoff_sta_timeout := 1800

# $(1) netlist, $(2) parasitics, $(3) SDC, $(4) libraries, $(5) design, $(6) mode and corner, $(7) table of
# endpoint slacks
handoff_sdc_sta_command = SDC_NETLIST=$(1) SDC_SPEF=$(2) SDC_READ=$(abspath $(3)) SDC_LIBS="$(4)" SDC_DESIGN=$(5) \
  SDC_RUN="$(6)" SDC_TABLE=$(abspath $(7)) \
  timeout $(handoff_sta_timeout) $(HANDOFF_STA) -threads $(handoff_sta_threads) -no_init -no_splash -exit \
  flow/scripts/handoff_sdc_sta.tcl > $(7:.tsv=.log) 2>&1 || { tail -20 $(7:.tsv=.log); false; }

# $(1) runs as level:mode:corner, $(2) SDC and $(3) table in place of the hand-off's or nothing, $(4) report,
# $(5) OpenSTA's table in place of the hand-off's or nothing
handoff_sdc_check = python3 flow/checks/sdc_check.py --settings $(HANDOFF_SETTINGS) --report $(4) \
  $(foreach run,$(1),--check $(subst :, ,$(run)) \
    $(or $(2),$(HANDOFF)/$(firstword $(subst :, ,$(run)))/$(call handoff_sdc_name,$(run)).sdc) \
    $(handoff_sdc_reports)/$(call handoff_sdc_name,$(run)).constraints.tsv \
    $(or $(3),$(handoff_sdc_reports)/$(call handoff_sdc_name,$(run)).delivered.tsv) \
    --opensta $(subst :, ,$(run)) $(or $(5),$(handoff_sdc_reports)/$(call handoff_sdc_name,$(run)).opensta.tsv))

# BAD INPUTS
# A case that edits a delivered SDC is timed in a session of each reader, and the check runs even when
# a session fails, so that a missing table is reported as such. Each reader's first failure that the
# hand-off as built does not show is printed.
# $(1) case, $(2) level, $(3) mode, $(4) corner, $(5) rule
handoff_sdc_case = log=$(handoff_case_folder)/$(1).log; baseline=$(handoff_reports)/sdc.txt; \
  original=$(HANDOFF)/$(2)/$(2)_$(3)_$(4).sdc; mkdir -p $(handoff_case_folder); \
  rm -f $(handoff_case_folder)/$(1).tsv $(handoff_case_folder)/$(1).opensta.tsv; \
  test -f $$baseline || { echo "NOT CAUGHT $(1), $$baseline is missing: run make check-handoff first"; exit 1; }; \
  $(if $(filter %.py,$(1)),python3 tests/cases/$(1) $$original $(handoff_case_folder)/$(1).sdc,sed -f tests/cases/$(1) $$original > $(handoff_case_folder)/$(1).sdc) || exit 1; \
  if cmp -s $$original $(handoff_case_folder)/$(1).sdc; then echo "NOT CAUGHT $(1), it changes nothing"; exit 1; fi; \
  { $(call handoff_sdc_command,$(call handoff_result,$(2),6_final.odb),$(call handoff_result,$(2),6_final.spef), \
      $(handoff_case_folder)/$(1).sdc,$(call handoff_sdc_libs,$(2),$(4)),$(3) $(4),,$(handoff_case_folder)/$(1).tsv); \
    $(call handoff_sdc_sta_command,$(call handoff_result,$(2),6_final.v),$(call handoff_result,$(2),6_final.spef), \
      $(handoff_case_folder)/$(1).sdc,$(call handoff_sdc_libs,$(2),$(4)),$(2),$(3) $(4),$(handoff_case_folder)/$(1).opensta.tsv); \
    $(call handoff_sdc_check,$(2):$(3):$(4),$(handoff_case_folder)/$(1).sdc,$(handoff_case_folder)/$(1).tsv,$$log.report, \
      $(handoff_case_folder)/$(1).opensta.tsv); \
  } > $$log 2>&1; status=$$?; \
  new=$$(grep "^FAIL $(5):" $$log | grep -vxF -f <(grep "^FAIL " $$baseline)); \
  router=$$(echo "$$new" | grep -v " in OpenSTA[:,]" | head -n 1); opensta=$$(echo "$$new" | grep " in OpenSTA[:,]" | head -n 1); \
  if [ $$status -ne 0 ] && [ -n "$$new" ]; then \
    if [ -n "$$router" ]; then echo "caught $(1): $$router"; else echo "$(1): no new FAIL $(5) in the router"; fi \
      | cut -c 1-220; \
    if [ -n "$$opensta" ]; then echo "caught $(1) in OpenSTA: $$opensta"; else echo "$(1): no new FAIL $(5) in OpenSTA"; fi \
      | cut -c 1-220; \
  else \
    echo "NOT CAUGHT $(1), see $$log"; exit 1; \
  fi

# OPENSTA'S OWN FAULTS
# Each tests/cases/opensta/NAME.tcl times a few ASAP7 cells in OpenSTA and exits 0 while the fault
# that it names still shows. A case that no longer shows its fault fails, so that the plain SDC's
# workaround or the difference listed for it can go.
handoff_opensta_cases := $(wildcard tests/cases/opensta/*.tcl)

.PHONY: check-opensta-cases
check-opensta-cases:
	@test -n "$(handoff_opensta_cases)" || { echo "no tests/cases/opensta/*.tcl to run"; false; }
	@mkdir -p $(handoff_case_folder); gone=0; \
	for case in $(handoff_opensta_cases); do \
	  name=$$(basename $$case .tcl); log=$(handoff_case_folder)/opensta.$$name.log; \
	  if LIB_NLDM=$(LIB_NLDM) timeout 300 $(HANDOFF_STA) -no_init -no_splash -exit $$case > $$log 2>&1; then \
	    echo "shown $$name: $$(grep '^SHOWN' $$log | cut -d' ' -f2-)"; \
	  else \
	    echo "NOT SHOWN $$name, see $$log"; gone=$$((gone + 1)); \
	  fi; \
	done; \
	echo "$(words $(handoff_opensta_cases)) OpenSTA faults, $$gone not shown"; \
	[ $$gone -eq 0 ]
