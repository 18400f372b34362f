/^pair u_port_north u_port_south /d
/^path u_port_north u_port_south /d
