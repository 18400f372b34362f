# file: rtl/rtr_axi_slave.sv
# expect: s_axi_awready is 1 at E+0, after the fall of axi_rst_n
# The five outputs follow the sampler alone and stay up until the first edge after the fall.
/^  assign s_axi_[a-z]* = [a-z_]* & rst_early_n;$/s/ & rst_early_n;/;/
