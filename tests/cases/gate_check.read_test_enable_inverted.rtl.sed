# file: rtl/rtr_vc_buffer.sv
# expect: rule 1: read clock rose after a cycle with req 0
# The read gate's test enable inverted, as sign-off's surviving mutant 27 of the partition has it,
# opens the read clocks of every VC in every cycle outside test mode.
/u_read_gate (/,/);/s/\.test_enable (test_mode)/.test_enable (~test_mode)/
