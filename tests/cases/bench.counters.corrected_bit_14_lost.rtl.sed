# file: rtl/rtr_link_rx.sv
# run: +test=errors
# expect: AXI read of 300:
# The corrected count loses bit 14, so it wraps to 0 at 16,384.
s/stat_corrected <= stat_corrected + 16'd1;/stat_corrected <= (stat_corrected + 16'd1) \& 16'hbfff;/
