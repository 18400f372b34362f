# file: rtl/rtr_config.sv
# run: +test=link_event
# expect: ones written with wstrb[0] low: LINK_EVENT reads
# The clear does not look at the byte strobe.
s/(write_ok \& select_event \& access_wstrb\[0\])/(write_ok \& select_event)/
