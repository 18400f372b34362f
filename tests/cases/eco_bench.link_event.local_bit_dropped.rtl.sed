# file: rtl/rtr_config.sv
# run: +test=link_event
# expect: local neighbour reset: LINK_EVENT reads
# The local port's flag never reaches its event bit.
s/(link_down & ~down_before_q & {5{recording}})/({1'b0, link_down[3:0]} \& ~down_before_q \& {5{recording}})/
