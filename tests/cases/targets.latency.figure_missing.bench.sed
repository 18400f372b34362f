/^FIGURE head_latency_cycles /d
