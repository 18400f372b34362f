# file: rtl/rtr_config.sv
# expect: 014 reads
# The event bits have no reset, so they stay unknown in a four-state simulation.
/event_q <= '0;/d
