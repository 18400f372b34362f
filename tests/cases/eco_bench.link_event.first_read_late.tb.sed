# file: tb/hutchel_rtr_tb.sv
# run: +test=link_event
# expect: expected by edge 9
# The first access after a reset is presented twelve cycles late.
s/^    axi_read(address, data, response, accepted, answered, 0, 1);/    wait_cycles(12);\n&/
