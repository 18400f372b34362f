/^NETS/,/^END NETS/s/ ( PIN scan_out\[3\] )//
