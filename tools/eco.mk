# METAL-ONLY ECO
# Three sessions of the layout tool in the flow's environment: the patch on the start's database,
# the route of the changed nets in a scratch design read from DEF, and the results with the changed
# nets' wiring spliced into the patched database. The flow's run target keeps the tool's exit status
# from make, so each log must end with the session's last line and hold no error.

# $(1) level, $(2) session, $(3) work folder, $(4) results folder, $(5) patch, $(6) make settings
eco_session = { ECO_START=$(CURDIR)/$(3)/start ECO_WORK=$(CURDIR)/$(3) ECO_RESULTS=$(CURDIR)/$(4) \
  ECO_PATCH=$(abspath $(5)) \
  $(call layout_make,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_$(2).tcl RUN_LOG_NAME_STEM=$(2) \
  RESULTS_DIR=$(CURDIR)/$(4) LOG_DIR=$(CURDIR)/$(3) REPORTS_DIR=$(CURDIR)/$(3) \
  OBJECTS_DIR=$(CURDIR)/$(3)/objects $(6) > $(3)/$(2).out 2>&1; \
  grep -q 'ECO: $(2) done' $(3)/$(2).log && ! grep -q '^\[ERROR' $(3)/$(2).log \
  || { tail -20 $(3)/$(2).log; false; }; }

# The start is copied first, so that a rebuild of the released level during the run changes nothing.
# $(1) level, $(2) start folder, $(3) work folder, $(4) results folder, $(5) patch, $(6) make settings
eco_command = rm -rf $(3) $(4) && mkdir -p $(3)/start $(4) && \
  cp $(2)/6_final.odb $(2)/6_final.def $(2)/6_final.sdc $(2)/6_final.spef $(3)/start/ && \
  $(call eco_session,$(1),patch,$(3),$(4),$(5),$(6)) && \
  { [ ! -s $(3)/changed_nets.txt ] || $(call eco_session,$(1),route,$(3),$(4),$(5),$(6)); } && \
  $(call eco_session,$(1),finish,$(3),$(4),$(5),$(6))

# A timing view of the ECO's partition for each corner, each in a session of its own, and the
# abstract with the typical one, as the flow writes them for the released partition.
# $(1) level, $(2) results folder, $(3) corner, $(4) library tag, $(5) 1 to write the abstract, $(6) log folder
eco_view = RESULTS_DIR=$(CURDIR)/$(2) DESIGN_NAME=$(1) \
  FLOW_SDC_FILE=$(abspath $(call constraints,$(1))) VIEW_CORNER=$(3) VIEW_ABSTRACT=$(5) \
  VIEW_LIBS="$(subst _SS_,_$(4)_,$(synth_cell_libs)) $(LIB_NLDM)/fakeregfile_32x46.lib" \
  $(LAYOUT_EXE) -threads $(THREADS) -no_init -no_splash -exit flow/scripts/views.tcl \
  > $(6)/views_$(3).log 2>&1 || { tail -20 $(6)/views_$(3).log; false; }

# $(1) level, $(2) results folder, $(3) log folder
eco_views_command = $(call eco_view,$(1),$(2),slow,SS,0,$(3)) && $(call eco_view,$(1),$(2),fast,FF,0,$(3)) && \
  $(call eco_view,$(1),$(2),typ,TT,1,$(3))

# The flow's GDS step on the ECO's DEF
# $(1) level, $(2) results folder, $(3) work folder, $(4) make settings
eco_gds_command = $(call layout_make,$(1)) RESULTS_DIR=$(CURDIR)/$(2) LOG_DIR=$(CURDIR)/$(3) \
  REPORTS_DIR=$(CURDIR)/$(3) OBJECTS_DIR=$(CURDIR)/$(3)/objects $(4) do-gds \
  > $(3)/gds.log 2>&1 || { tail -20 $(3)/gds.log; false; }
