# HAND-OFF VIEWS
# laypnr writes a level's timing views and abstract with the partition's view script, one corner a
# session, times a routed level for the Liberty check, and writes and times the plain SDC. Each
# session keeps to four threads and is stopped after half an hour.
HANDOFF_THREADS := 4
HANDOFF_TIMEOUT := 1800

# $(1) folder with the level's 6_final.odb and 6_final.spef, where the views are written, $(2) design,
# $(3) SDC, $(4) corner, $(5) libraries, $(6) 1 to write the abstract too
handoff_view_command = RESULTS_DIR=$(1) DESIGN_NAME=$(2) FLOW_SDC_FILE=$(abspath $(3)) VIEW_CORNER=$(4) \
  VIEW_ABSTRACT=$(6) VIEW_LIBS="$(5)" \
  timeout $(HANDOFF_TIMEOUT) $(LAYOUT_EXE) -threads $(HANDOFF_THREADS) -no_init -no_splash -exit \
  flow/scripts/views.tcl > $(1)/views.log 2>&1 || { tail -20 $(1)/views.log; false; }

# $(1) database, $(2) parasitics, $(3) SDC without drivers, $(4) libraries, $(5) corner, $(6) input slew,
# $(7) output load, $(8) table of timed arcs
handoff_arcs_command = ARCS_DB=$(1) ARCS_SPEF=$(2) ARCS_SDC=$(abspath $(3)) ARCS_LIBS="$(4)" ARCS_CORNER=$(5) \
  ARCS_SLEW=$(6) ARCS_LOAD=$(7) ARCS_TABLE=$(abspath $(8)) \
  timeout $(HANDOFF_TIMEOUT) $(LAYOUT_EXE) -threads $(HANDOFF_THREADS) -no_init -no_splash -exit \
  flow/scripts/handoff_arcs.tcl > $(8:.tsv=.log) 2>&1 || { tail -20 $(8:.tsv=.log); false; }

# $(1) database, $(2) parasitics, $(3) SDC to read, $(4) libraries, $(5) mode and corner, $(6) plain SDC to
# write from the constraints, or nothing to time a delivered SDC, $(7) table of endpoint slacks
handoff_sdc_command = SDC_DB=$(1) SDC_SPEF=$(2) SDC_READ=$(abspath $(3)) SDC_LIBS="$(4)" SDC_RUN="$(5)" \
  SDC_WRITE=$(if $(6),$(abspath $(6))) SDC_TABLE=$(abspath $(7)) \
  timeout $(HANDOFF_TIMEOUT) $(LAYOUT_EXE) -threads $(HANDOFF_THREADS) -no_init -no_splash -exit \
  flow/scripts/handoff_sdc.tcl > $(7:.tsv=.log) 2>&1 || { tail -20 $(7:.tsv=.log); false; }
