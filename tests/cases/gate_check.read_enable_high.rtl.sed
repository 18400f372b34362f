# file: rtl/rtr_input_vc.sv
# expect: rule 1: read clock rose after a cycle with req 0
# The read clock runs in every cycle after reset, requested or not.
s/read_clock_enable <= state_free\.req;/read_clock_enable <= 1'b1;/
s/read_clock_enable <= state_stay\.req;/read_clock_enable <= 1'b1;/
