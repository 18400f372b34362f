s/-max 800 \[get_ports stat_\*\]/-max 400 [get_ports stat_*]/
