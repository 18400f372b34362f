# file: tb/mesh_tb.sv
# expect: took
# The turn cycle's bound is cut below its longest delivery.
s/CYCLE_DELIVERY_BOUND = 3000;/CYCLE_DELIVERY_BOUND = 1000;/
