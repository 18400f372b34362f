include tools/handoff.mk

# HAND-OFF
# Views of both routed levels for the chip above, written to build/handoff and never committed. The
# final databases and the partition's views are read where the layout left them. They are named by
# their full path, so that no layout stage runs from here, and a missing one stops the build.
HANDOFF := build/handoff
HANDOFF_SETTINGS := flow/checks/handoff.toml
handoff_work := $(HANDOFF)/work
handoff_reports := $(HANDOFF)/check
handoff_result = $(CURDIR)/$(released_results_$(1))/$(2)
handoff_setting = $(shell python3 -c 'import sys, tomllib; value = tomllib.load(open(sys.argv[1], "rb"))[sys.argv[2]]; \
  print(" ".join(value) if isinstance(value, list) else value)' $(HANDOFF_SETTINGS) $(1))
handoff_corners := $(call handoff_setting,corners)
handoff_slew := $(call handoff_setting,slew_ps)
handoff_load := $(call handoff_setting,load_ff)

# Cell libraries of each corner. The register file has its typical view only.
handoff_tag_slow := SS
handoff_tag_fast := FF
handoff_tag_typ := TT
handoff_libs = $(subst _SS_,_$(handoff_tag_$(1))_,$(synth_cell_libs)) $(LIB_NLDM)/fakeregfile_32x46.lib

# The layer of each level's supply pins, as its grid has them
handoff_pin_layer = $(shell sed -n 's/^export PDN_TOP_LAYER *= *//p' flow/$(1)/config.mk)

handoff_inputs := $(foreach level,rtr_port hutchel_rtr,$(foreach file,6_final.gds 6_final.spef 6_final.v, \
    $(call handoff_result,$(level),$(file)))) \
  $(foreach file,rtr_port.lef $(foreach corner,$(handoff_corners),rtr_port_$(corner).lib), \
    $(call handoff_result,rtr_port,$(file)))

# The Makefile names the partition's slow view and the GDS of both levels already, and flat.mk the
# databases.
$(filter-out $(PARTITION_VIEWS)/rtr_port_slow.lib %/6_final.gds,$(handoff_inputs)):
	@echo "FAIL files: $@ is missing: route the level (make final-LEVEL) and write the partition's views first"; false

# $(1) step, $(2) command
handoff_step = echo "handoff $(1): running"; start=$$(date +%s); \
  $(2) && echo "handoff $(1): done in $$(( $$(date +%s) - start )) s"

# COPIES
# $(1) file of the hand-off, $(2) level, $(3) result of the level
define handoff_copy
HANDOFF_FILES += $(HANDOFF)/$(1)
$(HANDOFF)/$(1): $(call handoff_result,$(2),$(3))
	@mkdir -p $$(dir $$@)
	cp $$< $$@
endef
$(eval $(call handoff_copy,rtr_port/rtr_port.gds,rtr_port,6_final.gds))
$(eval $(call handoff_copy,rtr_port/rtr_port.lef,rtr_port,rtr_port.lef))
$(foreach corner,$(handoff_corners),$(eval $(call handoff_copy,rtr_port/rtr_port_$(corner).lib,rtr_port,rtr_port_$(corner).lib)))
$(eval $(call handoff_copy,rtr_port/rtr_port.v,rtr_port,6_final.v))
$(eval $(call handoff_copy,rtr_port/rtr_port.spef,rtr_port,6_final.spef))
$(eval $(call handoff_copy,hutchel_rtr/hutchel_rtr.gds,hutchel_rtr,6_final.gds))
$(eval $(call handoff_copy,hutchel_rtr/hutchel_rtr.v,hutchel_rtr,6_final.v))
$(eval $(call handoff_copy,hutchel_rtr/rtr_port.v,rtr_port,6_final.v))
$(eval $(call handoff_copy,hutchel_rtr/hutchel_rtr.spef,hutchel_rtr,6_final.spef))
$(eval $(call handoff_copy,hutchel_rtr/rtr_port.spef,rtr_port,6_final.spef))

# Spare lists, written with the spare report (flow/checks/spares.mk)
define handoff_spares
HANDOFF_FILES += $(HANDOFF)/$(1)/$(1)_spares.tsv
$(HANDOFF)/$(1)/$(1)_spares.tsv: build/$(1)/spare_list.tsv
	@mkdir -p $$(dir $$@)
	cp $$< $$@
endef
$(foreach level,rtr_port hutchel_rtr,$(eval $(call handoff_spares,$(level))))

# TOP VIEWS
# The partition's view script writes the top's timing views too, one corner a session, from the
# functional constraints. It reads the database and parasitics from one folder and writes beside
# them, so each corner gets a folder of links to the routed results. The abstract comes with the
# typical corner.
define handoff_top_view
$(handoff_work)/views_$(1)/hutchel_rtr_$(1).lib: $(call handoff_result,hutchel_rtr,6_final.odb) \
    $(call handoff_result,hutchel_rtr,6_final.spef) $(call handoff_result,rtr_port,rtr_port_$(1).lib) \
    constraints/hutchel_rtr/func.sdc flow/scripts/views.tcl
	@rm -rf $$(dir $$@) && mkdir -p $$(dir $$@)
	@ln -s $$(word 1,$$^) $$(dir $$@)6_final.odb && ln -s $$(word 2,$$^) $$(dir $$@)6_final.spef
	@$$(call handoff_step,hutchel_rtr $(1) view,$$(call handoff_view_command,$(CURDIR)/$$(dir $$@),hutchel_rtr, \
	  constraints/hutchel_rtr/func.sdc,$(1),$$(call handoff_libs,$(1)) $$(word 3,$$^),$(if $(filter typ,$(1)),1,0)))

HANDOFF_FILES += $(HANDOFF)/hutchel_rtr/hutchel_rtr_$(1).lib
$(HANDOFF)/hutchel_rtr/hutchel_rtr_$(1).lib: $(handoff_work)/views_$(1)/hutchel_rtr_$(1).lib
	@mkdir -p $$(dir $$@)
	cp $$< $$@
endef
$(foreach corner,$(handoff_corners),$(eval $(call handoff_top_view,$(corner))))

HANDOFF_FILES += $(HANDOFF)/hutchel_rtr/hutchel_rtr.lef
$(HANDOFF)/hutchel_rtr/hutchel_rtr.lef: $(handoff_work)/views_typ/hutchel_rtr_typ.lib flow/scripts/abstract_supplies.py \
    flow/hutchel_rtr/config.mk
	@mkdir -p $(dir $@)
	python3 flow/scripts/abstract_supplies.py --lef $(handoff_work)/views_typ/hutchel_rtr.lef \
	  --layer $(call handoff_pin_layer,hutchel_rtr) --out $@

.PHONY: handoff handoff-views check-handoff check-handoff-cases
handoff-views: $(HANDOFF_FILES)

handoff: handoff-views
	@$(MAKE) --no-print-directory check-handoff

# CHECKS
# Each level is timed at each corner, one corner a session, from its functional constraints without
# the input drivers, as its views were written.
$(handoff_work)/%_views.sdc: constraints/%/func.sdc
	@mkdir -p $(dir $@)
	sed '/^[[:space:]]*set_driving_cell[[:space:]]/d' $< > $@

handoff_block_lib_rtr_port =
handoff_block_lib_hutchel_rtr = $(call handoff_result,rtr_port,rtr_port_$(1).lib)

# $(1) level, $(2) corner
define handoff_arcs_rule
$(handoff_reports)/$(1)_$(2).tsv: $(call handoff_result,$(1),6_final.odb) $(call handoff_result,$(1),6_final.spef) \
    $(handoff_work)/$(1)_views.sdc $(call handoff_block_lib_$(1),$(2)) flow/scripts/handoff_arcs.tcl $(HANDOFF_SETTINGS)
	@mkdir -p $$(dir $$@)
	@$$(call handoff_step,$(1) $(2) timing,$$(call handoff_arcs_command,$$(word 1,$$^),$$(word 2,$$^),$$(word 3,$$^), \
	  $$(call handoff_libs,$(2)) $(call handoff_block_lib_$(1),$(2)),$(2),$(handoff_slew),$(handoff_load),$$@))
endef
$(foreach level,rtr_port hutchel_rtr,$(foreach corner,$(handoff_corners),$(eval $(call handoff_arcs_rule,$(level),$(corner)))))

handoff_pairs := $(foreach level,rtr_port hutchel_rtr,$(foreach corner,$(handoff_corners),$(level):$(corner)))
handoff_tables := $(foreach pair,$(handoff_pairs),$(handoff_reports)/$(subst :,_,$(pair)).tsv)

# $(1) level:corner pairs, $(2) Liberty in place of the hand-off's or nothing, $(3) report
liberty_check = python3 flow/checks/liberty_check.py --settings $(HANDOFF_SETTINGS) --report $(3) \
  $(foreach pair,$(1),--check $(subst :, ,$(pair)) \
    $(or $(2),$(HANDOFF)/$(word 1,$(subst :, ,$(pair)))/$(subst :,_,$(pair)).lib) \
    $(handoff_reports)/$(subst :,_,$(pair)).tsv)

# Release 2.0 builds both levels anew on the outlines of 1.2.1, so each abstract must keep the pins
# of 1.2.1's. flow/checks/handoff_pins.py wrote the tables from the views of release run r5.
HANDOFF_PINS := rtr_port:flow/checks/handoff_pins_1_2_1_rtr_port.tsv \
  hutchel_rtr:flow/checks/handoff_pins_1_2_1_hutchel_rtr.tsv

# $(1) options, $(2) report
handoff_files_check = python3 flow/checks/handoff_files.py --settings $(HANDOFF_SETTINGS) --handoff $(HANDOFF) \
  --supply-layer rtr_port $(call handoff_pin_layer,rtr_port) \
  --supply-layer hutchel_rtr $(call handoff_pin_layer,hutchel_rtr) \
  $(foreach pair,$(HANDOFF_PINS),--pins $(subst :, ,$(pair))) $(1) --report $(2)

check-handoff: $(HANDOFF_FILES) $(handoff_tables) $(foreach pair,$(HANDOFF_PINS),$(lastword $(subst :, ,$(pair))))
	@status=0; \
	$(call handoff_step,Liberty check,$(call liberty_check,$(handoff_pairs),,$(handoff_reports)/liberty.txt)) \
	  || status=1; \
	$(call handoff_step,files check,$(call handoff_files_check,,$(handoff_reports)/files.txt)) || status=1; \
	$(call handoff_step,SDC check,$(call handoff_sdc_check,$(handoff_sdc_runs),,,$(handoff_reports)/sdc.txt)) || status=1; \
	exit $$status

# BAD INPUTS
# Each tests/cases/handoff.RULE.NAME.FILE.sed edits one file of the hand-off, and must make its check
# fail on RULE with a failure that the hand-off as built does not show. A Liberty goes to the Liberty
# check, an SDC to the SDC check and any other file to the files check. A GDS is edited by a script,
# tests/cases/handoff.RULE.NAME.FILE.py, which reads the file and writes the edited copy.
HANDOFF_CASES := $(notdir $(wildcard tests/cases/handoff.*.sed tests/cases/handoff.*.py))
handoff_case_folder := $(HANDOFF)/cases

check-handoff-cases:
	@test -n "$(HANDOFF_CASES)" || { echo "no tests/cases/handoff.* to run"; false; }
	@for report in liberty files; do \
	  test -f $(handoff_reports)/$$report.txt || { echo "$(handoff_reports)/$$report.txt is missing: run make check-handoff first"; exit 1; }; \
	done
	@mkdir -p $(handoff_case_folder); missed=0; \
	for case in $(HANDOFF_CASES); do \
	  $(MAKE) --no-print-directory case-$$case || missed=$$((missed + 1)); \
	done; \
	echo "$(words $(HANDOFF_CASES)) bad hand-off inputs, $$missed not caught"; \
	[ $$missed -eq 0 ]

case-handoff.%:
	@case=handoff.$*; edit=$${case##*.}; name=$${case%.*}; rule=$$(echo $$name | cut -d. -f2); \
	file=$$(echo $$name | cut -d. -f4-); log=$(handoff_case_folder)/$$case.log; \
	sources=$$(ls $(HANDOFF)/*/$$file 2>/dev/null); \
	if [ $$(echo $$sources | wc -w) -ne 1 ]; then echo "NOT CAUGHT $$case, $$file is no single file of the hand-off"; exit 1; fi; \
	level=$$(basename $$(dirname $$sources)); edited=$(handoff_case_folder)/$$case.$$file; \
	case $$edit in \
	  sed) sed -f tests/cases/$$case $$sources > $$edited ;; \
	  py) python3 tests/cases/$$case $$sources $$edited ;; \
	  *) echo "NOT CAUGHT $$case, no edit of kind $$edit"; false ;; \
	esac || exit 1; \
	if cmp -s $$sources $$edited; then echo "NOT CAUGHT $$case, it changes nothing"; exit 1; fi; \
	case $$file in \
	  *.lib) corner=$${file#$${level}_}; corner=$${corner%.lib}; baseline=$(handoff_reports)/liberty.txt; \
	    python3 flow/checks/liberty_check.py --settings $(HANDOFF_SETTINGS) --report $$log.report \
	      --check $$level $$corner $$edited $(handoff_reports)/$${level}_$$corner.tsv > $$log 2>&1 ;; \
	  *) baseline=$(handoff_reports)/files.txt; \
	    $(call handoff_files_check,--swap $$file $$edited,$$log.report) > $$log 2>&1 ;; \
	esac; status=$$?; \
	found=$$(grep "^FAIL $$rule:" $$log | grep -vxF -f <(grep "^FAIL " $$baseline) | head -n 1); \
	if [ $$status -ne 0 ] && [ -n "$$found" ]; then \
	  echo "caught $$case: $$found" | cut -c 1-220; \
	else \
	  echo "NOT CAUGHT $$case, see $$log"; exit 1; \
	fi

include flow/checks/handoff_sdc.mk
