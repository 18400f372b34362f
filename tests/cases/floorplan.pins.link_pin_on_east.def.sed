/^ *- rx_valid /,/;/s/FIXED ( [0-9-]* /FIXED ( 999999 /
