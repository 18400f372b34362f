# The first spare XOR gate taken off the list, which the netlist still holds.
0,/_xor2_0\t/{/_xor2_0\t/d}
