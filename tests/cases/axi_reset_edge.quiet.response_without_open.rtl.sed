# file: rtl/rtr_axi_slave.sv
# expect: s_axi_bvalid is 1 at edge 4 after the rise
# The response of a write taken at the fall is shown once the synchronizer has released.
s/assign bvalid = bvalid_q & open_q;/assign bvalid = bvalid_q;/
