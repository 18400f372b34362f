# FLAT TIMING
# Each level's routed netlist, written by the router from its final database, then both levels timed
# as one design at the slow and the fast corner.
flat_slow_libs = $(synth_cell_libs) $(LIB_NLDM)/fakeregfile_32x46.lib
flat_fast_libs = $(subst _SS_,_FF_,$(synth_cell_libs)) $(LIB_NLDM)/fakeregfile_32x46.lib

# $(1) database, $(2) folder, $(3) level
flat_views_command = LEVEL_DB=$(1) VIEW_FOLDER=$(2) VIEW_LIBS="$(flat_slow_libs)" \
  $(LAYOUT_EXE) -threads $(THREADS) -no_init -no_splash -exit flow/scripts/top_flat_views.tcl \
  > $(2)/$(3)_views.log 2>&1 || { tail -20 $(2)/$(3)_views.log; false; }

# $(1) netlists, $(2) top level's parasitics, $(3) partition's parasitics, $(4) partition SDC, $(5) report
flat_timing_command = rm -f $(5); FLAT_SLOW_LIBS="$(flat_slow_libs)" FLAT_FAST_LIBS="$(flat_fast_libs)" \
  FLAT_NETLISTS="$(1)" FLAT_TOP=hutchel_rtr FLAT_PARTITION=rtr_port \
  FLAT_TOP_SPEF=$(2) FLAT_PARTITION_SPEF=$(3) \
  FLAT_SDC=$(abspath $(call constraints,hutchel_rtr)) FLAT_PARTITION_SDC=$(abspath $(4)) FLAT_REPORT=$(5) \
  $(LAYOUT_EXE) -threads $(THREADS) -no_init -no_splash -exit flow/scripts/flat_timing.tcl \
  > $(5:.rpt=.log) 2>&1; status=$$?; cat $(5); [ $$status -eq 0 ] || { tail -5 $(5:.rpt=.log); false; }
