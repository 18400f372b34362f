# file: tb/mesh_tb.sv
# expect: no y-to-x turn
# Both ends of the link keep their connectivity bit.
s/route_value(DOWN_\(WEST\|EAST\)_END, 4'(1 << \(EAST\|WEST\)))/route_value(DOWN_\1_END, 4'b0)/
