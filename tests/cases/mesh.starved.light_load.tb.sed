# file: tb/mesh_tb.sv
# expect: were without credit at once
# Every tile of the turn cycle sends in one cycle of five.
s/^\( *\)cycle_running = 1;/&\n\1for (int router = 0; router < ROUTERS; router++) neighbour[router].send_percent = 20;/
