# AXI RESET EDGE TEST
# The slave engine runs alone behind its reset synchronizer and pipe, with axi_rst_n falling 10 ps
# before or after a capture edge. A run passes when its log ends with BENCH PASS, holds no BENCH
# ERROR and the simulator exits 0.
AXI_RESET_EDGE_OUT ?= build/axi_reset_edge
AXI_RESET_EDGE_TIMEOUT ?= 120
axi_reset_edge_sources := rtl/rtr_reset_sync.sv rtl/rtr_reset_pipe.sv rtl/rtr_axi_slave.sv \
  sim/rtr_axi_reset_edge_tb.sv

# Other work can change the project's files during a run, so they are copied to the folder's
# sources/ and the run reads the copies. $(1) folder for files.f, $(2) source to replace or
# nothing, $(3) its edited copy
axi_reset_edge_list = rm -rf $(1)/sources; mkdir -p $(1)/sources; \
  for source in $(axi_reset_edge_sources); do \
    test -f $$source || { echo "$$source is missing" >&2; exit 1; }; \
    if [ "$$source" = "$(2)" ]; then echo "$(3)"; \
    else cp --parents $$source $(1)/sources && echo "$(1)/sources/$$source"; fi; \
  done > $(1)/files.f

# Sets status to the exit status of the simulator. $(1) folder
axi_reset_edge_run = rm -f $(1)/sim.log; \
  timeout $(AXI_RESET_EDGE_TIMEOUT) $(call axi_reset_edge_sim_command,$(1)/files.f,rtr_axi_reset_edge_tb) \
    > $(1)/sim.log 2>&1; status=$$?

# Sets verdict to PASS or to the reason of the failure. $(1) log, $(2) exit status
axi_reset_edge_verdict = \
  errors=$$(grep -c '^BENCH ERROR ' $(1) 2> /dev/null); \
  if [ $(2) -eq 124 ]; then verdict="timed out after $(AXI_RESET_EDGE_TIMEOUT) s"; \
  elif [ $(2) -eq 127 ]; then verdict="the simulator was not found"; \
  elif [ ! -s $(1) ]; then verdict="no log"; \
  elif [ "$${errors:-0}" -gt 0 ]; then verdict="$$errors bench errors"; \
  elif [ "$$(tail -n 1 $(1))" != "BENCH PASS" ]; then verdict="no BENCH PASS at the end of the log"; \
  elif [ $(2) -ne 0 ]; then verdict="exit status $(2)"; \
  else verdict=PASS; fi

.PHONY: axi-reset-edge
axi-reset-edge:
	@mkdir -p $(AXI_RESET_EDGE_OUT)
	@$(call axi_reset_edge_list,$(AXI_RESET_EDGE_OUT),,)
	@start=$$(date +%s.%N); \
	$(call axi_reset_edge_run,$(AXI_RESET_EDGE_OUT)); \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	$(call axi_reset_edge_verdict,$(AXI_RESET_EDGE_OUT)/sim.log,$$status); \
	grep -m 5 '^BENCH ERROR ' $(AXI_RESET_EDGE_OUT)/sim.log; \
	printf 'axi-reset-edge: %s in %.2f s, see %s\n' "$$verdict" $$seconds $(AXI_RESET_EDGE_OUT)/sim.log; \
	[ "$$verdict" = PASS ]

# BAD INPUTS
# Each tests/cases/axi_reset_edge.RULE.NAME.rtl.sed edits the file named on its line "# file:".
# The test must then fail with a BENCH ERROR that holds the text of its line "# expect:".
.PHONY: check-axi-reset-edge-cases
check-axi-reset-edge-cases:
	@shopt -s nullglob; cases=(tests/cases/axi_reset_edge.*.rtl.sed); \
	if [ $${#cases[@]} -eq 0 ]; then echo "check-axi-reset-edge-cases: no tests/cases/axi_reset_edge.*.rtl.sed"; exit 1; fi; \
	missed=0; \
	for case in "$${cases[@]}"; do \
	  name=$$(basename $$case .rtl.sed); \
	  file=$$(sed -n 's/^# file: //p' $$case); \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  folder=$(AXI_RESET_EDGE_OUT)/cases/$$name; \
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
	  $(call axi_reset_edge_list,$$folder,$$file,$$edited); \
	  if ! grep -qxF $$edited $$folder/files.f; then \
	    echo "NOT CAUGHT $$name, $$file is not a source of the test"; missed=$$((missed + 1)); continue; \
	  fi; \
	  $(call axi_reset_edge_run,$$folder); \
	  $(call axi_reset_edge_verdict,$$folder/sim.log,$$status); \
	  found=$$(grep '^BENCH ERROR ' $$folder/sim.log | grep -F -m 1 -- "$$expect"); \
	  if [ "$$verdict" = PASS ] || [ -z "$$found" ]; then \
	    echo "NOT CAUGHT $$name, $$verdict without the expected error, see $$folder/sim.log"; missed=$$((missed + 1)); \
	  else \
	    echo "caught $$name: $$found"; \
	  fi; \
	done; \
	echo "$${#cases[@]} bad inputs, $$missed not caught"; \
	[ $$missed -eq 0 ]
