# SIMULATION
# The four-state simulator runs the reset check of tb/run.sh.
export FOUR_STATE_SIM := poppy sim --seed 1 -nospecify
