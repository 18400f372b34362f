# file: rtl/rtr_config.sv
# run: +test=link_event
# expect: core reset in traffic: first read of 014
# The event bits have no reset.
/event_q <= '0;/d
