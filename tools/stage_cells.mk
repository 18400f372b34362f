# CELLS BY STAGE
# One session of the router reads every stage database of a level in turn.
# $(1) level, $(2) results folder, $(3) table, $(4) the stage report's figures of 6_final
stage_cells_command = rm -f $(3); \
  STAGE_CELLS_LEVEL=$(1) STAGE_CELLS_RESULTS=$(2) STAGE_CELLS_OUT=$(3) STAGE_CELLS_FIGURES=$(4) \
  $(LAYOUT_EXE) -threads 1 -no_init -no_splash -exit flow/scripts/stage_cells.tcl \
  > $(3:.txt=).log 2>&1; status=$$?; \
  if [ $$status -eq 0 ]; then cat $(3); else tail -20 $(3:.txt=).log; fi; exit $$status
