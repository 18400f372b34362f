name,figure,value
rtr_port,bench_head_latency_cycles,5
rtr_port,bench_throughput_pct,100
rtr_port,bench_workload_end_ns,1618.1
rtr_port,bench_workload_start_ns,368.1
rtr_port,cell_area_um2,2402.77
rtr_port,core_area_um2,5828.21
rtr_port,die_area_um2,6169.73
rtr_port,excepted_endpoints,0
rtr_port,exceptions,4
rtr_port,hold_slack_ns,0.005794
rtr_port,period_ns,1.25
rtr_port,power_mw,74.4145
rtr_port,setup_slack_ns,0.013198
rtr_port,synth_cells,12475
rtr_port,timed_endpoints,15264
rtr_port,wire_length_um,168663
