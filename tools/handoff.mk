# HAND-OFF VIEWS
# laypnr writes a level's timing views and abstract with the partition's view script, one corner a
# session, and times a routed level for the Liberty check. Each session keeps to four threads and is
# stopped after half an hour.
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
