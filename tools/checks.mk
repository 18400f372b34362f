# CLOCK FIGURES
# Clock arrival at the registers of a finished level, both corners in one session.
# $(1) results folder, $(2) timing views of the level's blocks without their _slow.lib and _fast.lib,
# $(3) report
clock_figures_command = CLOCK_DB=$(1)/6_final.odb CLOCK_SDC=$(1)/6_final.sdc CLOCK_SPEF=$(1)/6_final.spef \
  CLOCK_SLOW_LIBS="$(synth_cell_libs) $(LIB_NLDM)/fakeregfile_32x46.lib $(addsuffix _slow.lib,$(2))" \
  CLOCK_FAST_LIBS="$(subst _SS_,_FF_,$(synth_cell_libs)) $(LIB_NLDM)/fakeregfile_32x46.lib $(addsuffix _fast.lib,$(2))" \
  CLOCK_REPORT=$(3) \
  $(LAYOUT_EXE) -threads $(THREADS) -no_init -no_splash -exit flow/checks/clock_figures.tcl \
  > $(3:.txt=.log) 2>&1 || { tail -20 $(3:.txt=.log); false; }
