# file: rtl/rtr_port_logic.sv
# expect: rule 1: write clock rose after a cycle with arrive 0
# Each VC's write clock opens for the flits of its neighbour VC.
s/\.write_clock_enable   (arrive\[v\])/.write_clock_enable   (arrive[v ^ 1])/
