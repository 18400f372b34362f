# Sign-off's mutant 95 of rtr_port: bit 1 of 'hold_left - 4'd1' inverted in the output's quiet count.
s/hold_left <= hold_left - 4'd1;/hold_left <= (hold_left - 4'd1) ^ 4'b0010;/
