# An edit that changes an output: bit 0 of 'hold_left - 4'd1' inverted, so the quiet count ends after
# four cycles in place of eight.
s/hold_left <= hold_left - 4'd1;/hold_left <= (hold_left - 4'd1) ^ 4'b0001;/
