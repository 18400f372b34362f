# file: rtl/rtr_config.sv
# run: +test=link_event
# expect: east code in cycles -6 to 6 of our reset: LINK_EVENT reads
# Rises are recorded one cycle early, so a neighbour released one edge after us sets its bit.
s/assign recording = settle_q\[3\];/assign recording = settle_q[2];/
