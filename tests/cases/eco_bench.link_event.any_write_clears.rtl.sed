# file: rtl/rtr_config.sv
# run: +test=link_event
# expect: zero written: LINK_EVENT reads
# Every write to the register clears all five bits, whatever its data.
s/? access_wdata\[4:0\] : 5'd0;/? 5'h1f : 5'd0;/
