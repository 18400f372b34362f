# file: rtl/rtr_config.sv
# run: +test=link_event
# expect: east rise 0 cycles from the clear: LINK_EVENT reads
# A rise in the cycle of the clear is lost.
s/event_q <= (event_q \& ~event_clear_q) | (link_down \& ~down_before_q \& {5{recording}});/event_q <= (event_q | (link_down \& ~down_before_q \& {5{recording}})) \& ~event_clear_q;/
