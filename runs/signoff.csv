name,figure,value
hutchel_rtr,bench_head_latency_cycles,5
hutchel_rtr,bench_throughput_pct,100
hutchel_rtr,bench_workload_end_ns,1618.1
hutchel_rtr,bench_workload_start_ns,368.1
hutchel_rtr,cell_area_um2,4070.75
hutchel_rtr,core_area_um2,31186.6
hutchel_rtr,die_area_um2,31454.9
hutchel_rtr,die_aspect_ratio,2.03913
hutchel_rtr,excepted_endpoints,16
hutchel_rtr,exceptions,8
hutchel_rtr,hold_slack_ns,0.008716
hutchel_rtr,max_delays_ns,1.25
hutchel_rtr,period_ns,1.25
hutchel_rtr,power_mw,173.438
hutchel_rtr,setup_slack_ns,0.044242
hutchel_rtr,synth_cells,19196
hutchel_rtr,timed_endpoints,27358
hutchel_rtr,wire_length_um,404362
rtr_port,bench_head_latency_cycles,5
rtr_port,bench_throughput_pct,100
rtr_port,bench_workload_end_ns,1618.1
rtr_port,bench_workload_start_ns,368.1
rtr_port,cell_area_um2,2464.95
rtr_port,core_area_um2,5110.76
rtr_port,die_area_um2,5431.28
rtr_port,excepted_endpoints,0
rtr_port,exceptions,4
rtr_port,hold_slack_ns,0.00379
rtr_port,period_ns,1.25
rtr_port,power_mw,33.5638
rtr_port,setup_slack_ns,0.031507
rtr_port,synth_cells,12785
rtr_port,timed_endpoints,15358
rtr_port,wire_length_um,170876
