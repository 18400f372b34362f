# file: tb/hutchel_rtr_tb.sv
# run: +test=link_event
# expect: bench: east rise -1 cycles from the clear
# The east code that should meet the clear starts one cycle late.
s/wait_cycles(2 + offset);/wait_cycles(3 + offset);/
