# UNIT FOR THE EQUIVALENCE CHECK
# A module of the port logic synthesized alone, to prove it against the RTL of the release before and a mutant unseen. Timing
# does not enter the proof: the clock is that of both levels, and no port has a delay.
create_clock -name clk -period 1250 [get_ports clk]
