name,figure,value
emerald,bench_idle_end_ns,1.32219e+06
emerald,bench_idle_start_ns,1.29719e+06
emerald,bench_latency_full_fifo_ns,4360
emerald,bench_latency_workload_ns,8380
emerald,bench_learning_mspikes_per_s,3.724
emerald,bench_workload_end_ns,925946
emerald,bench_workload_start_ns,377366
emerald,cell_area_um2,1.35489e+06
emerald,core_area_um2,4.90897e+06
emerald,die_area_um2,8.65536e+06
emerald,excepted_endpoints,1238
emerald,exceptions,22
emerald,hold_slack_ns,0.056167
emerald,max_delays_ns,8
emerald,period_ns,8.51
emerald,power_mw,128.794
emerald,setup_slack_ns,0.64665
emerald,synth_cells,64571
emerald,timed_endpoints,118486
emerald,wire_length_um,5.71503e+06
