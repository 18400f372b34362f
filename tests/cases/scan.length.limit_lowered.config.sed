s/^export SCAN_CHAIN_LIMIT = .*/export SCAN_CHAIN_LIMIT = 300/
