name,figure,value
emerald,bench_idle_end_ns,1.23087e+06
emerald,bench_idle_start_ns,1.20587e+06
emerald,bench_latency_full_fifo_ns,3840
emerald,bench_latency_workload_ns,7780
emerald,bench_learning_mspikes_per_s,4.254
emerald,bench_workload_end_ns,834386
emerald,bench_workload_start_ns,355766
emerald,cell_area_um2,1.35143e+06
emerald,core_area_um2,4.90897e+06
emerald,die_area_um2,8.65536e+06
emerald,excepted_endpoints,1236
emerald,exceptions,22
emerald,hold_slack_ns,0.043422
emerald,max_delays_ns,7
emerald,period_ns,7.5
emerald,power_mw,146.529
emerald,setup_slack_ns,0.397129
emerald,synth_cells,64994
emerald,timed_endpoints,120920
emerald,wire_length_um,5.70967e+06
