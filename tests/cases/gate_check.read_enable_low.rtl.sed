# file: rtl/rtr_input_vc.sv
# expect: rule 2: read in a cycle that ended without a read clock edge
# The read clock never runs, so no granted flit is read.
s/read_clock_enable <= state_free\.req;/read_clock_enable <= 1'b0;/
s/read_clock_enable <= state_stay\.req;/read_clock_enable <= 1'b0;/
