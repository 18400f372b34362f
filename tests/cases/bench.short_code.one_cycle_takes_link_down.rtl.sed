# file: rtl/rtr_output_port.sv
# run: +test=link_reset
# expect: credit beyond the buffer
# One cycle of the code already takes the link down.
s/assign going_down = code & code_before;/assign going_down = code;/
