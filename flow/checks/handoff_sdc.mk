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
handoff_sdc_tables := $(foreach run,$(handoff_sdc_runs),$(handoff_sdc_reports)/$(call handoff_sdc_name,$(run)).delivered.tsv)
HANDOFF_FILES += $(handoff_sdc_files)
handoff-views: $(handoff_sdc_files)
check-handoff: $(handoff_sdc_files) $(handoff_sdc_tables)

# $(1) runs as level:mode:corner, $(2) SDC and $(3) table in place of the hand-off's or nothing, $(4) report
handoff_sdc_check = python3 flow/checks/sdc_check.py --settings $(HANDOFF_SETTINGS) --report $(4) \
  $(foreach run,$(1),--check $(subst :, ,$(run)) \
    $(or $(2),$(HANDOFF)/$(firstword $(subst :, ,$(run)))/$(call handoff_sdc_name,$(run)).sdc) \
    $(handoff_sdc_reports)/$(call handoff_sdc_name,$(run)).constraints.tsv \
    $(or $(3),$(handoff_sdc_reports)/$(call handoff_sdc_name,$(run)).delivered.tsv))

# BAD INPUTS
# A case that edits a delivered SDC is timed in a session of its own, and the check runs even when
# that session fails, so that a missing table is reported as such.
# $(1) case, $(2) level, $(3) mode, $(4) corner, $(5) rule
handoff_sdc_case = log=$(handoff_case_folder)/$(1).log; baseline=$(handoff_reports)/sdc.txt; \
  original=$(HANDOFF)/$(2)/$(2)_$(3)_$(4).sdc; mkdir -p $(handoff_case_folder); rm -f $(handoff_case_folder)/$(1).tsv; \
  test -f $$baseline || { echo "NOT CAUGHT $(1), $$baseline is missing: run make check-handoff first"; exit 1; }; \
  $(if $(filter %.py,$(1)),python3 tests/cases/$(1) $$original $(handoff_case_folder)/$(1).sdc,sed -f tests/cases/$(1) $$original > $(handoff_case_folder)/$(1).sdc) || exit 1; \
  if cmp -s $$original $(handoff_case_folder)/$(1).sdc; then echo "NOT CAUGHT $(1), it changes nothing"; exit 1; fi; \
  { $(call handoff_sdc_command,$(call handoff_result,$(2),6_final.odb),$(call handoff_result,$(2),6_final.spef), \
      $(handoff_case_folder)/$(1).sdc,$(call handoff_sdc_libs,$(2),$(4)),$(3) $(4),,$(handoff_case_folder)/$(1).tsv); \
    $(call handoff_sdc_check,$(2):$(3):$(4),$(handoff_case_folder)/$(1).sdc,$(handoff_case_folder)/$(1).tsv,$$log.report); \
  } > $$log 2>&1; status=$$?; \
  found=$$(grep "^FAIL $(5):" $$log | grep -vxF -f <(grep "^FAIL " $$baseline) | head -n 1); \
  if [ $$status -ne 0 ] && [ -n "$$found" ]; then \
    echo "caught $(1): $$found" | cut -c 1-220; \
  else \
    echo "NOT CAUGHT $(1), see $$log"; exit 1; \
  fi
