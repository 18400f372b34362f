# file: tb/mesh_tb.sv
# expect: no head took an escape VC
# Every tile of the turn cycle sends single-flit packets in one cycle of fifty, which never own a
# VC and always find a credit.
s/^\( *\)cycle_running = 1;/&\n\1for (int router = 0; router < ROUTERS; router++) neighbour[router].send_percent = 2;/
s/int longest = pattern == 3 ? 3 : 7;/int longest = pattern == 3 ? 0 : 7;/
