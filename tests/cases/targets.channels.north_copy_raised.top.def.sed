/^ *- u_port_north rtr_port /s/( \([0-9]*\) [0-9]* )/( \1 70260 )/
