/^ *- core_clk + NET /,/;/s/^\( *\)+ PORT$/&\n\1  + VIA VIA56 ( 0 0 )/
