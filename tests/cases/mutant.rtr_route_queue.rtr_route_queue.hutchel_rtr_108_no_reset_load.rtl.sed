# Sign-off's mutant 108 of hutchel_rtr: reset no longer loads the route queue's entries.
s/assign load\[i\] = ~rst_n | (push_try/assign load[i] = 1'b0 | (push_try/
