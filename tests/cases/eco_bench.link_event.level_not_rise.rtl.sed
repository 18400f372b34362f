# file: rtl/rtr_config.sv
# run: +test=link_event
# expect: south rise before the clear: LINK_EVENT reads
# A bit follows the flag's level, so it cannot be cleared while the neighbour stays in reset.
s/(link_down \& ~down_before_q \& {5{recording}})/(link_down \& {5{recording}})/
