# SPARE REPORT
# Count, reach, utilization and clock power of each routed level's spare cells, with the spare list
# that the hand-off delivers. The typical corner is read, as in the power check of sign-off, and the
# top reads the partition's typical view for its copies.
SPARE_REACH_LIMIT := 12
spare_report_config_rtr_port :=
spare_report_config_hutchel_rtr := u_config.rdata_q* 19 58   # registers, least flops and gates within reach

spare_report_libs = $(subst _SS_,_TT_,$(synth_cell_libs)) $(LIB_NLDM)/fakeregfile_32x46.lib \
  $(if $(filter hutchel_rtr,$(1)),$(CURDIR)/$(released_results_rtr_port)/rtr_port_typ.lib)
spare_report_file = build/$(1)/spare_report.txt
spare_list_file = build/$(1)/spare_list.tsv
spare_figures = $(abspath $(released_results_$(1))/../../reports/6_final_figures.rpt)

# $(1) level, $(2) database, $(3) report, $(4) list, $(5) parasitics if not the level's own
spare_report = $(call spare_report_command,$(1),$(2),$(or $(strip $(5)),$(call handoff_result,$(1),6_final.spef)), \
  $(call handoff_result,$(1),6_final.sdc),$(call spare_report_libs,$(1)),$(3),$(4),$(call spare_figures,$(1)), \
  $(spare_report_config_$(1)))

.PHONY: $(addprefix spare-report-,$(DESIGNS))
$(addprefix spare-report-,$(DESIGNS)): spare-report-%:
	@$(call spare_report,$*,$(call handoff_result,$*,6_final.odb),$(call spare_report_file,$*),$(call spare_list_file,$*))
	@grep -qx "SPARE REPORT DONE" $(call spare_report_file,$*) || \
	  { echo "FAIL config: $* misses the spare count of the configuration block"; false; }

# The hand-off's spare list comes with the report, from the database that the hand-off reads.
define spare_list_rule
build/$(1)/spare_list.tsv: $(call handoff_result,$(1),6_final.odb) flow/scripts/spare_report.tcl
	@$$(call spare_report,$(1),$$<,$(call spare_report_file,$(1)),$$@)
endef
$(foreach level,$(DESIGNS),$(eval $(call spare_list_rule,$(level))))

# BAD INPUTS
# Each case must stop the report on its rule and leave neither report nor list. The database
# without spares is the partition's floorplan before the taps stage, or SPARE_CASE_DB (such as a
# release without spares).
SPARE_CASE_DB ?= $(CURDIR)/$(released_results_rtr_port)/2_1_floorplan.odb
spare_case_folder := build/rtr_port/spare_cases
spare_cases := no_spares no_parasitics
spare_case_rule_no_spares := spares
spare_case_db_no_spares = $(SPARE_CASE_DB)
spare_case_rule_no_parasitics := files
spare_case_db_no_parasitics = $(call handoff_result,rtr_port,6_final.odb)
spare_case_spef_no_parasitics = $(CURDIR)/$(spare_case_folder)/missing.spef

.PHONY: check-spare-report-cases
check-spare-report-cases:
	@mkdir -p $(spare_case_folder); missed=0; \
	for case in $(spare_cases); do \
	  $(MAKE) --no-print-directory spare-case-$$case || missed=$$((missed + 1)); \
	done; \
	echo "$(words $(spare_cases)) bad spare report inputs, $$missed not caught"; \
	[ $$missed -eq 0 ]

spare-case-%:
	@{ $(call spare_report,rtr_port,$(spare_case_db_$*),$(spare_case_folder)/$*.txt,$(spare_case_folder)/$*.tsv, \
	  $(spare_case_spef_$*)); } > /dev/null; \
	status=$$?; found=$$(grep -m 1 "^FAIL $(spare_case_rule_$*):" $(spare_case_folder)/$*.log); \
	if [ $$status -ne 0 ] && [ ! -e $(spare_case_folder)/$*.txt ] && [ ! -e $(spare_case_folder)/$*.tsv ] && [ -n "$$found" ]; then \
	  echo "caught $*: $$found"; \
	else \
	  echo "NOT CAUGHT $*, see $(spare_case_folder)/$*.log"; exit 1; \
	fi
