s/^FIGURE head_latency_cycles .*/FIGURE head_latency_cycles 7/
