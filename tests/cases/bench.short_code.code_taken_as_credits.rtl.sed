# file: rtl/rtr_output_port.sv
# run: +test=link_reset
# expect: before new credits
# The output acts on the code only from its second cycle, so one cycle of it adds a credit on
# every VC.
s/assign pulse = (code || /assign pulse = (code \&\& code_before || /
s/if (code) begin/if (code \&\& code_before) begin/
