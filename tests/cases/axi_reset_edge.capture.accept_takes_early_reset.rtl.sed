# file: rtl/rtr_axi_slave.sv
# expect: aw_held_q differs 100 ps after E
# The captures follow the synchronizer output again, as before the sampler was added.
s/assign accept = open_q & rst_n/assign accept = rst_early_n \& rst_n/
