# The clock period taken 20 ps below 1.25 ns, so that the partition's worst setup slack at the slow
# corner falls below the margin of 10 ps that the router must read from a delivered SDC.
s/^create_clock -name core_clk -period 1250\.000000 /create_clock -name core_clk -period 1230.000000 /
