# file: tb/rtr_bench_pkg.sv
# run: +test=link_reset
# expect: with no open packet
# The neighbour takes flits and credit pulses from the last cycle of its own code.
s/localparam int FLIT_IGNORE_CYCLES = 5;/localparam int FLIT_IGNORE_CYCLES = -1;/
s/localparam int CREDIT_IGNORE_CYCLES = 6;/localparam int CREDIT_IGNORE_CYCLES = -1;/
