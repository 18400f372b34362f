# file: rtl/rtr_axi_slave.sv
# run: +test=link_event
# expect: write of LINK_EVENT cut by core reset
# A request withdrawn at a core reset is answered with OKAY.
/if (core_reset_q) begin/,/resp_next/s/RESP_SLVERR/RESP_OKAY/
