# file: rtl/rtr_axi_slave.sv
# expect: request raised at E+1, where none may follow a fall before E
# A write is passed to the core whenever AW and W are held, whether or not the reset fell.
s/assign write_ready = open_q & aw_held_q & w_held_q;/assign write_ready = aw_held_q \& w_held_q;/
