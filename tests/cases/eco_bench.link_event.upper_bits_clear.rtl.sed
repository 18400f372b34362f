# file: rtl/rtr_config.sv
# run: +test=link_event
# expect: ones written above bit 4: LINK_EVENT reads
# Data bits 9 to 5 clear the event bits too.
s/? access_wdata\[4:0\] : 5'd0;/? access_wdata[4:0] | access_wdata[9:5] : 5'd0;/
