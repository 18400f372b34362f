$!N
s/^ BUFx[0-9a-z]*\(_ASAP7_75t_[A-Z]*\) \([^\n]*\n *\.Y(scan_out\[2\]));\)$/ INVx2\1 \2/
P
D
