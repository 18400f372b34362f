# file: rtl/rtr_axi_slave.sv
# run: +test=link_event
# expect: write split by core reset
# A write whose address was held across a core reset is performed once its data arrives.
s/assign doomed = abort_q | core_reset_q;/assign doomed = core_reset_q;/
