# SIMULATION
# The four-state simulator runs the reset check of tb/run.sh.
export FOUR_STATE_SIM := poppy sim --seed 1 -nospecify

# The scan shift check runs routed netlists from X in the kit's cell models, with their specify
# blocks off. $(1) file list, $(2) testbench
scan_sim_command = poppy sim --seed 1 -nospecify --threads 4 --build-threads 4 -f $(1) --top $(2)

# The clock gate check runs the top-level bench in four states. Registers start at 0, as in the
# bench's two-state runs, because the bench takes an unknown output valid for a flit. Every run
# names the same cache folder, so the bench is compiled once and the later runs load it.
# $(1) file list, $(2) testbench, $(3) cache folder
gate_sim_command = poppy sim --seed 1 -nospecify --x-initial 0 --threads 4 --build-threads 4 --cache $(3) \
  -f $(1) --top $(2)

# The AXI reset edge test runs the slave engine alone in four states. The bench counts in
# picoseconds, and the RTL files, which set no time unit, take the same.
# $(1) file list, $(2) testbench
axi_reset_edge_sim_command = poppy sim --seed 1 -nospecify --timescale 1ps/1ps --threads 4 --build-threads 4 \
  -f $(1) --top $(2)
