/^ *- tx_valid /,/;/s/LAYER M[0-9]/LAYER M7/
