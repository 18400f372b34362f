# Sign-off's mutant 4 of hutchel_rtr, in the port logic that holds the local port's receiver: reset no longer loads the filler into the link receiver.
s/assign take_fill = fill_valid | ~rst_n;/assign take_fill = fill_valid | 1'b0;/
