include tools/stage_cells.mk

# CELLS BY STAGE
# The cells that each stage of a level adds, removes and resizes, read from its stage databases.
# STAGE_CELLS_RESULTS and STAGE_CELLS_OUT name another results folder and table than the level's
# build. The databases are named by folder only, so that the table never runs a layout stage.
STAGE_CELLS_RESULTS ?=
STAGE_CELLS_OUT ?=
stage_cells_results = $(abspath $(or $(STAGE_CELLS_RESULTS),build/$(1)/results/base))
stage_cells_out = $(abspath $(or $(STAGE_CELLS_OUT),build/$(1)/stage_cells.txt))

# The stage report writes its figures to the reports folder beside the results.
STAGE_CELLS_FIGURES ?=
stage_cells_figures = $(or $(STAGE_CELLS_FIGURES),$(abspath $(call stage_cells_results,$(1))/../../reports/6_final_figures.rpt))

.PHONY: $(addprefix stage-cells-,$(DESIGNS))
$(addprefix stage-cells-,$(DESIGNS)): stage-cells-%:
	@mkdir -p $(dir $(call stage_cells_out,$*))
	@$(call stage_cells_command,$*,$(call stage_cells_results,$*),$(call stage_cells_out,$*),$(call stage_cells_figures,$*))
