# PORT GUARD BAND
# In flat timing the far register of a path between a copy and the spine hangs on the top's tree, so
# the 5% derate on the copy's own 175 ps tree no longer cancels and about 9 ps of it falls into the
# partition's share. The flow's repair therefore holds these ports 12 ps inside their budgets from the
# clock tree on. Sign-off and the timing views keep the budgets as they stand. The grants go without:
# flat timing read them 33 ps inside their share, and the register files' 50 ps of hold at the read
# enables that they reach needs the setup room.
set core [at_mean_arrival core_clk]
set guard 12

set requests [get_ports -filter "direction == output" sa_*]
set_output_delay {*}$core -max [expr {1070 + $guard}] $requests

set_output_delay {*}$core -max [expr {750 + $guard}] [get_ports xb_src_*]
set_input_delay {*}$core -max [expr {935 + $guard}] [get_ports xb_dst_*]
