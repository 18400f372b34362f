# file: rtl/hutchel_rtr.sv
# run: +test=link_event
# expect: AXI reset: first read of 014
# The configuration block is also reset by the AXI reset.
/) u_config (/,/);/s/(spine_rst_n)/(spine_rst_n \& engine_rst_n)/
