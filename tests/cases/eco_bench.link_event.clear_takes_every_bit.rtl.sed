# file: rtl/rtr_config.sv
# run: +test=link_event
# expect: cleared alone: LINK_EVENT reads
# A clear of one bit clears all five.
s/(event_q \& ~event_clear_q)/(event_q \& {5{~|event_clear_q}})/
