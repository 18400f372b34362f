/^ *- u_port_north rtr_port /s/( \([0-9]*\) 68580 )/( \1 74580 )/
