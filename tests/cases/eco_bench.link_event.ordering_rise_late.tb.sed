# file: tb/hutchel_rtr_tb.sv
# run: +test=link_event
# expect: bench: write and read taken at
# The local code beside the write and read together starts one cycle late.
/axi_read(LINK_EVENT, data, other_response/,/join/s/wait_cycles(4);/wait_cycles(5);/
