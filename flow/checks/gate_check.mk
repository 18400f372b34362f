# CLOCK GATE CHECK
# The top-level bench runs with sim/rtr_gate_check.sv bound into every input VC. A run passes when
# it ends with BENCH PASS, prints no gate_check error and prints the duty line of all 20 VCs, which
# shows that the checker was bound.
GATE_CHECK_OUT ?= build/gate_check
GATE_CHECK_TIMEOUT ?= 600
gate_check_vcs := 20

# BENCH SOURCES
# The RTL in the order of the design description, then the models, the bench and the checker, as
# tb/run.sh reads them. The kit's cell models are read when the RTL instantiates the clock gate cell.
gate_check_cells := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
gate_check_models = sim/fakeregfile_32x46.sv $(if $(shell grep -l ICGx1_ASAP7_75t_R rtl/*.sv),$(gate_check_cells))
gate_check_sources = $(call json_files,design.json) $(gate_check_models) model/rtr_model_pkg.sv \
  tb/rtr_bench_pkg.sv tb/hutchel_rtr_tb.sv sim/rtr_gate_check.sv

# Other work can change the project's files during a check, so they are copied to the folder's
# sources/ and every run reads the copies. $(1) folder for files.f, $(2) source to replace or
# nothing, $(3) its edited copy
gate_check_list = rm -rf $(1)/sources; mkdir -p $(1)/sources; \
  for source in $(gate_check_sources); do \
    test -f $$source || { echo "$$source is missing" >&2; exit 1; }; \
    if [ "$$source" = "$(2)" ]; then echo "$(3)"; \
    elif [ "$${source:0:1}" = / ]; then echo "$$source"; \
    else cp --parents $$source $(1)/sources && echo "$(1)/sources/$$source"; fi; \
  done > $(1)/files.f

# RUNS
# The bench's own list of runs, one set of arguments a line
gate_check_runs = sed -n '/^runs=(/,/^)/s/^ *"\(.*\)"$$/\1/p' tb/run.sh

# A run's log is named as in tb/run.sh. $(1) arguments
gate_check_name = $$(echo "$(1)" | sed -e 's/+//g' -e 's/ /,/g')

# $(1) file list, $(2) cache folder, $(3) arguments, $(4) log
gate_check_run = timeout $(GATE_CHECK_TIMEOUT) $(call gate_sim_command,$(1),hutchel_rtr_tb,$(2)) \
  $(3) +period_ns=1.25 > $(4) 2>&1

# Sets verdict to PASS or to the reason of the failure. $(1) log, $(2) exit status
gate_check_verdict = \
  last=$$(grep -v -e '^FIGURE ' -e '^DUTY ' -e '^- ' -e '^$$' $(1) | tail -1); \
  gate_errors=$$(grep -c '^BENCH ERROR gate_check:' $(1)); \
  duty_lines=$$(grep -c '^DUTY ' $(1)); \
  if [ $(2) -eq 124 ]; then verdict="timed out after $(GATE_CHECK_TIMEOUT) s"; \
  elif ! grep -q '^BENCH INFO: test' $(1); then verdict="the bench did not build or start"; \
  elif [ $$gate_errors -gt 0 ]; then verdict="$$gate_errors gate_check errors"; \
  elif [ "$$last" != "BENCH PASS" ] || grep -q '^BENCH FAIL' $(1); then verdict="no BENCH PASS"; \
  elif [ $(2) -ne 0 ]; then verdict="exit status $(2)"; \
  elif [ $$duty_lines -ne $(gate_check_vcs) ]; then verdict="$$duty_lines duty lines"; \
  else verdict=PASS; fi

# Gated edges of all VCs in a run. $(1) log
gate_check_edges = awk '/^DUTY / { read += $$14; write += $$16 } \
  END { printf "read edges %d, write edges %d", read, write }' < $(1)

# The cache is cleared first, so that it holds the one build of this check.
.PHONY: gate-check
gate-check:
	@mkdir -p $(GATE_CHECK_OUT)
	@rm -rf $(GATE_CHECK_OUT)/cache
	@$(call gate_check_list,$(GATE_CHECK_OUT),,)
	@mapfile -t runs < <($(gate_check_runs)); \
	if [ $${#runs[@]} -eq 0 ]; then echo "gate-check: no runs found in tb/run.sh"; exit 1; fi; \
	failed=0; total=0; \
	printf '%-26s %-6s %8s  %s\n' run result seconds notes; \
	for args in "$${runs[@]}"; do \
	  name=$(call gate_check_name,$$args); \
	  log=$(GATE_CHECK_OUT)/$$name.log; \
	  start=$$(date +%s.%N); \
	  $(call gate_check_run,$(GATE_CHECK_OUT)/files.f,$(GATE_CHECK_OUT)/cache,$$args,$$log); \
	  status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  total=$$(echo "$$total + $$seconds" | bc); \
	  $(call gate_check_verdict,$$log,$$status); \
	  if [ "$$verdict" = PASS ]; then \
	    printf '%-26s %-6s %8.2f  %s\n' $$name PASS $$seconds "$$($(call gate_check_edges,$$log))"; \
	  else \
	    failed=$$((failed + 1)); \
	    printf '%-26s %-6s %8.2f  %s, see %s\n' $$name FAIL $$seconds "$$verdict" $$log; \
	    grep -m 1 '^BENCH ERROR gate_check:' $$log; \
	  fi; \
	done; \
	printf '%-26s %-6s %8.2f\n' total "" $$total; \
	echo "$${#runs[@]} runs, $$failed failed"; \
	[ $$failed -eq 0 ]

# DUTY
# Fractions of the cycles after reset, one row a VC of the workload run, then their mean and maximum
gate_duty_table = \
  BEGIN { split("arrive req write read read_edges write_edges", column, " "); \
    printf "%-10s", "vc"; for (i = 1; i <= 6; i++) printf " %11s", column[i]; print "" } \
  /^DUTY / { \
    if (NF != 16 || $$3 != "cycles" || $$4 !~ /^[0-9]+$$/ || $$4 == 0) { bad = $$0; exit 1 } \
    for (i = 1; i <= 6; i++) if ($$(3 + 2 * i) != column[i] || $$(4 + 2 * i) !~ /^[0-9]+$$/) { bad = $$0; exit 1 } \
    port = $$2; sub(/\.g_vc.*/, "", port); sub(/\.u_logic$$/, "", port); sub(/.*\.u_(port_)?/, "", port); \
    vc = $$2; sub(/.*g_vc\[/, "", vc); sub(/\].*/, "", vc); \
    printf "%-10s", port " vc" vc; \
    for (i = 1; i <= 6; i++) { \
      fraction = $$(4 + 2 * i) / $$4; sum[i] += fraction; if (fraction > most[i]) most[i] = fraction; \
      printf " %11.4f", fraction } \
    print ""; count++ } \
  END { \
    if (bad != "") { print "gate-duty: unparsed line: " bad; exit 1 } \
    if (count != vcs) { print "gate-duty: " count " duty lines, expected " vcs; exit 1 } \
    printf "%-10s", "mean"; for (i = 1; i <= 6; i++) printf " %11.4f", sum[i] / count; print ""; \
    printf "%-10s", "max"; for (i = 1; i <= 6; i++) printf " %11.4f", most[i]; print "" }

.PHONY: gate-duty
gate-duty:
	@log=$(GATE_CHECK_OUT)/test=workload.log; \
	if [ ! -f $$log ]; then echo "gate-duty: $$log is missing, run make gate-check first"; exit 1; fi; \
	awk -v vcs=$(gate_check_vcs) '$(gate_duty_table)' < $$log

# BAD INPUTS
# Each tests/cases/gate_check.NAME.sed edits the RTL file named on its line "# file:". Every run on
# its lines "# run:" (+test=workload when there are none) must fail with a gate_check error that
# holds the text of its line "# expect:".
.PHONY: check-gate-cases
check-gate-cases:
	@shopt -s nullglob; cases=(tests/cases/gate_check.*.sed); \
	if [ $${#cases[@]} -eq 0 ]; then echo "check-gate-cases: no tests/cases/gate_check.*.sed"; exit 1; fi; \
	missed=0; \
	for case in "$${cases[@]}"; do \
	  name=$$(basename $$case .sed); \
	  file=$$(sed -n 's/^# file: //p' $$case); \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  mapfile -t runs < <(sed -n 's/^# run: //p' $$case); \
	  [ $${#runs[@]} -gt 0 ] || runs=("+test=workload"); \
	  folder=$(GATE_CHECK_OUT)/cases/$$name; \
	  edited=$$folder/$$(basename "$$file"); \
	  if [ -z "$$file" ] || [ -z "$$expect" ]; then \
	    echo "NOT CAUGHT $$name, it names no file or no expected error"; missed=$$((missed + 1)); continue; \
	  fi; \
	  rm -rf $$folder; mkdir -p $$folder; \
	  if ! sed -f $$case $$file > $$edited; then \
	    echo "NOT CAUGHT $$name, the edit of $$file failed"; missed=$$((missed + 1)); continue; \
	  fi; \
	  if cmp -s $$file $$edited; then \
	    echo "NOT CAUGHT $$name, it changes nothing"; missed=$$((missed + 1)); continue; \
	  fi; \
	  $(call gate_check_list,$$folder,$$file,$$edited); \
	  if ! grep -qxF $$edited $$folder/files.f; then \
	    echo "NOT CAUGHT $$name, $$file is not a source of the bench"; missed=$$((missed + 1)); continue; \
	  fi; \
	  line=; problem=; \
	  for args in "$${runs[@]}"; do \
	    log=$$folder/$(call gate_check_name,$$args).log; \
	    $(call gate_check_run,$$folder/files.f,$$folder/cache,$$args,$$log); \
	    status=$$?; \
	    $(call gate_check_verdict,$$log,$$status); \
	    found=$$(grep '^BENCH ERROR gate_check:' $$log | grep -F -m 1 -- "$$expect"); \
	    if [ "$$verdict" = PASS ] || [ -z "$$found" ]; then problem="$$verdict, see $$log"; break; fi; \
	    [ -n "$$line" ] || line=$$found; \
	  done; \
	  if [ -z "$$problem" ]; then \
	    echo "caught $$name: $$line"; \
	  else \
	    echo "NOT CAUGHT $$name, $$problem"; missed=$$((missed + 1)); \
	  fi; \
	done; \
	echo "$${#cases[@]} bad inputs, $$missed not caught"; \
	[ $$missed -eq 0 ]
