name,figure,value
hutchel_rtr,bench_head_latency_cycles,5
hutchel_rtr,bench_throughput_pct,100
hutchel_rtr,bench_workload_end_ns,1618.1
hutchel_rtr,bench_workload_start_ns,368.1
hutchel_rtr,cell_area_um2,4011.47
hutchel_rtr,core_area_um2,31186.6
hutchel_rtr,die_area_um2,31454.9
hutchel_rtr,die_aspect_ratio,2.03913
hutchel_rtr,excepted_endpoints,16
hutchel_rtr,exceptions,8
hutchel_rtr,hold_slack_ns,0.010101
hutchel_rtr,max_delays_ns,1.25
hutchel_rtr,period_ns,1.25
hutchel_rtr,power_mw,306.971
hutchel_rtr,setup_slack_ns,0.054147
hutchel_rtr,synth_cells,18812
hutchel_rtr,timed_endpoints,27092
hutchel_rtr,wire_length_um,401476
hutchel_rtr-eco,bench_head_latency_cycles,5
hutchel_rtr-eco,bench_throughput_pct,100
hutchel_rtr-eco,bench_workload_end_ns,1618.1
hutchel_rtr-eco,bench_workload_start_ns,368.1
hutchel_rtr-eco,cell_area_um2,4023.22
hutchel_rtr-eco,core_area_um2,31186.6
hutchel_rtr-eco,die_area_um2,31454.9
hutchel_rtr-eco,die_aspect_ratio,2.03913
hutchel_rtr-eco,excepted_endpoints,16
hutchel_rtr-eco,exceptions,8
hutchel_rtr-eco,hold_slack_ns,0.010102
hutchel_rtr-eco,max_delays_ns,1.25
hutchel_rtr-eco,period_ns,1.25
hutchel_rtr-eco,power_mw,307.005
hutchel_rtr-eco,setup_slack_ns,0.053433
hutchel_rtr-eco,synth_cells,18659
hutchel_rtr-eco,timed_endpoints,27168
hutchel_rtr-eco,wire_length_um,402984
rtr_port,bench_head_latency_cycles,5
rtr_port,bench_throughput_pct,100
rtr_port,bench_workload_end_ns,1618.1
rtr_port,bench_workload_start_ns,368.1
rtr_port,cell_area_um2,2410.04
rtr_port,core_area_um2,5110.76
rtr_port,die_area_um2,5431.28
rtr_port,excepted_endpoints,0
rtr_port,exceptions,4
rtr_port,hold_slack_ns,0.000512
rtr_port,period_ns,1.25
rtr_port,power_mw,60.2323
rtr_port,setup_slack_ns,0.006753
rtr_port,synth_cells,12475
rtr_port,timed_endpoints,15264
rtr_port,wire_length_um,164196
