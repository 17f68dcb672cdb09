name,figure,value
rxb_port,bench_credit_latency_cycles,4
rxb_port,bench_cycles,829
rxb_port,bench_hit_latency_cycles,12
rxb_port,bench_random_throughput_gbps,58.57
rxb_port,bench_throughput_gbps,108.84
rxb_port,cell_area_um2,5576.69
rxb_port,core_area_um2,9331.93
rxb_port,die_area_um2,9780.41
rxb_port,excepted_endpoints,13797
rxb_port,exceptions,10
rxb_port,hold_slack_ns,0.006047
rxb_port,max_delays_ns,0.6
rxb_port,period_ns,1.176
rxb_port,power_mw,8.76763
rxb_port,setup_slack_ns,0.05297
rxb_port,synth_cells,28097
rxb_port,timed_endpoints,16403
rxb_port,wire_length_um,217676
rxb_top,bench_credit_latency_cycles,4
rxb_top,bench_cycles,829
rxb_top,bench_hit_latency_cycles,12
rxb_top,bench_random_throughput_gbps,58.57
rxb_top,bench_throughput_gbps,108.84
rxb_top,cell_area_um2,8448.56
rxb_top,core_area_um2,239225
rxb_top,die_area_um2,240218
rxb_top,excepted_endpoints,17788
rxb_top,exceptions,17
rxb_top,hold_slack_ns,0.004166
rxb_top,max_delays_ns,1.176
rxb_top,period_ns,1.176
rxb_top,power_mw,260.442
rxb_top,setup_slack_ns,0.088108
rxb_top,synth_cells,17647
rxb_top,timed_endpoints,31534
rxb_top,wire_length_um,1.13825e+06
