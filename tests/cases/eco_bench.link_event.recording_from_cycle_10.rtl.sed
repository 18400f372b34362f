# file: rtl/rtr_config.sv
# run: +test=link_event
# expect: local code in cycles 6 to 15 of our reset: first read of 014
# Rises are recorded one cycle late, so a neighbour reset that starts in cycle 6 is missed.
s/logic \[3:0\]  settle_q;/logic [4:0]  settle_q;/
s/settle_q <= {settle_q\[2:0\], 1'b1};/settle_q <= {settle_q[3:0], 1'b1};/
s/assign recording = settle_q\[3\];/assign recording = settle_q[4];/
