# file: tb/hutchel_rtr_tb.sv
# run: +test=link_event
# expect: the code started in cycle
# The neighbour codes around our core resets start one cycle late.
s/wait_cycles(20 + first - 1);/wait_cycles(20 + first);/
