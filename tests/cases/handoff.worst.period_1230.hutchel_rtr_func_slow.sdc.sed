# The clock period taken 20 ps below 1.25 ns, so that the worst setup slack of the top's slow corner
# falls about 20 ps below the router's from the constraints in OpenSTA too.
s/^create_clock -name core_clk -period 1250\.000000 /create_clock -name core_clk -period 1230.000000 /
