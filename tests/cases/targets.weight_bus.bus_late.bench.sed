s/^BENCH PASS$/BENCH ERROR cycle 812: wbus_out[17] differs from wbus_in two cycles earlier\
BENCH FAIL/
