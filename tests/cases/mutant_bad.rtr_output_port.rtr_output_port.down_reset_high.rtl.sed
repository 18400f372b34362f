# An edit that changes an output: the output's down state resets to the value that reads as down.
s/down_n <= 1'b1;/down_n <= 1'b0;/
