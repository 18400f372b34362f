# file: rtl/rtr_axi_slave.sv
# expect: ar, fall before E, pulse 100 ps: request raised at E+1, where none may follow a fall before E
# A held read is passed to the core whether or not the reset fell.
s/end else if (open_q & read_ready) begin/end else if (read_ready) begin/
