s/^FIGURE throughput_pct .*/FIGURE throughput_pct 80.00/
