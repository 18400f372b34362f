s/^export SCAN_CHAINS = \(.*\) [0-9][0-9]*$/export SCAN_CHAINS = \1/
