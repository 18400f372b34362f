# SIMULATION
# The four-state simulator runs the reset check of tb/run.sh.
export FOUR_STATE_SIM := poppy sim --seed 1 -nospecify

# The scan shift check runs routed netlists from X in the kit's cell models, with their specify
# blocks off. $(1) file list, $(2) testbench
scan_sim_command = poppy sim --seed 1 -nospecify --threads 4 --build-threads 4 -f $(1) --top $(2)
