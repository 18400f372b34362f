# UNIT FOR THE EQUIVALENCE CHECK
# The port logic synthesized alone, only to prove it against the RTL of the release before. Timing
# does not enter the proof: the clock is that of both levels, and no port has a delay.
create_clock -name core_clk -period 1250 [get_ports core_clk]
