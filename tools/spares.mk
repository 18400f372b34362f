# SPARE REPORT
# The router reads a routed level's database, parasitics and constraints in one session of four threads.
SPARE_REPORT_THREADS := 4

# $(1) level, $(2) database, $(3) parasitics, $(4) constraints, $(5) libraries, $(6) report, $(7) spare list,
# $(8) stage report's figures, $(9) configuration registers and targets, or nothing
spare_report_command = rm -f $(6) $(7); mkdir -p $(dir $(6)) $(dir $(7)); \
  SPARE_REPORT_LEVEL=$(1) SPARE_REPORT_DB=$(2) SPARE_REPORT_SPEF=$(strip $(3)) SPARE_REPORT_SDC=$(strip $(4)) \
  SPARE_REPORT_LIBS="$(strip $(5))" SPARE_REPORT_OUT=$(6) SPARE_REPORT_LIST=$(7) SPARE_REPORT_FIGURES=$(strip $(8)) \
  SPARE_REPORT_CONFIG='$(strip $(9))' SPARE_REPORT_REACH=$(SPARE_REACH_LIMIT) \
  $(LAYOUT_EXE) -threads $(SPARE_REPORT_THREADS) -no_init -no_splash -exit flow/scripts/spare_report.tcl \
  > $(6:.txt=.log) 2>&1; status=$$?; \
  if [ -f $(6) ]; then cat $(6); else tail -5 $(6:.txt=.log); fi; \
  [ $$status -eq 0 ] && [ -f $(6) ] && [ -s $(7) ]
