# file: rtl/rtr_switch_alloc.sv
# expect: deadlock
# A head on a normal VC never falls back to its escape candidate.
s/escape_target\[p\]\[v\]\[o\] = sa_e_valid\[p\]\[v\] &/& (v[0] | ~sa_head[p][v]) \&/
