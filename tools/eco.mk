# RELEASE 1.2 ECO
# Synthesis of the patched sources, written to the ECO's own folder, and the ECO stage on the routed
# top of release 1.1, run by the layout tool in the flow's environment.

# $(1) design, $(2) sources, $(3) constraints, $(4) black boxes, $(5) folder under build/
eco_synth_command = $(subst build/$(1)/synth/,build/$(5)/synth/,$(call synth_command,$(1),$(2),$(3),$(4)))

# The flow's run target keeps the tool's exit status from make, so the log must end with the
# script's last line and hold no error.
# $(1) start folder, $(2) results folder, $(3) log folder
eco_stage_command = ECO_START=$(CURDIR)/$(1) ECO_RESULTS=$(CURDIR)/$(2) ECO_WINDOW=$(ECO_WINDOW) \
  $(call layout_make,hutchel_rtr) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_link_event.tcl \
  LOG_DIR=$(CURDIR)/$(3) RUN_LOG_NAME_STEM=eco > $(3)/eco.out 2>&1; \
  grep -q '^\[INFO FLW-0000\] ECO: done\|^ECO: done' $(3)/eco.log && ! grep -q '^\[ERROR' $(3)/eco.log \
  || { tail -30 $(3)/eco.log; false; }

# Routing guides of a database, a line a box
# $(1) database, $(2) table
eco_guides_command = GUIDES_DB=$(1) GUIDES_TABLE=$(2) $(LAYOUT_EXE) -threads 1 -no_init -no_splash -exit \
  flow/scripts/net_guides.tcl > $(2:.txt=.log) 2>&1 || { tail -20 $(2:.txt=.log); false; }
