# The M4 pin cfg_connect[0] on the partition's east edge moved one track (48 nm) north, onto a free
# track, which keeps its port, layer and shape size, so that only the pins rule can see it.
/^  PIN cfg_connect\[0\]$/,/^  END cfg_connect\[0\]$/s/^\( *RECT  90\.528\) 10\.56 90\.612 10\.584 ;$/\1 10.608 90.612 10.632 ;/
