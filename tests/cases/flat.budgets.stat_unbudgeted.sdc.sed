/-max 800 \[get_ports stat_\*\]/d
