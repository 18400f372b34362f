# file: rtl/rtr_port_logic.sv
# expect: rule 1: write clock rose after a cycle with arrive 0
# The write clock runs in every cycle.
s/\.write_clock_enable   (arrive\[v\])/.write_clock_enable   (1'b1)/
