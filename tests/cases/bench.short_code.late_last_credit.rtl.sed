# file: rtl/rtr_credit_return.sv
# run: +test=link_reset
# expect: before its recount
# The credit wires still follow the owed counts in the cycle in which the link goes down.
s/end else if (mode == NORMAL && !link_down) begin/end else if (mode == NORMAL) begin/
