# The first placed cell of the top moved along x, by a digit put before its coordinate
0,/ + PLACED ( \([0-9]*\) /s// + PLACED ( 1\1 /
