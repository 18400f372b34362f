# file: rtl/rtr_axi_slave.sv
# run: +test=link_event
# expect: write and read of LINK_EVENT together
# A read held with a write is done first.
s/assign read_ready = ar_held_q \& ~aw_held_q \& ~w_held_q;/assign read_ready = ar_held_q;/
s/^        if (write_ready) begin/        if (write_ready \& ~ar_held_q) begin/
