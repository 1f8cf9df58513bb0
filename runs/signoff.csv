name,figure,value
pollack_cfr,bench_cycles,67855
pollack_cfr,bench_cycles_per_sample,4
pollack_cfr,bench_latency_cycles,1527
pollack_cfr,bench_latency_spread_cycles,0
pollack_cfr,bench_steady_end_ns,465202
pollack_cfr,bench_steady_start_ns,229147
pollack_cfr,bench_traffic_end_ns,473986
pollack_cfr,bench_traffic_start_ns,227238
pollack_cfr,cell_area_um2,746038
pollack_cfr,core_area_um2,1.8212e+06
pollack_cfr,die_area_um2,1.88747e+06
pollack_cfr,excepted_endpoints,324
pollack_cfr,exceptions,6
pollack_cfr,hold_slack_ns,0.078244
pollack_cfr,latency_change_cycles,0
pollack_cfr,max_delays_ns,6.993
pollack_cfr,period_ns,6.993
pollack_cfr,power_mw,42.2496
pollack_cfr,setup_slack_ns,0.255106
pollack_cfr,synth_cells,41934
pollack_cfr,timed_endpoints,22782
pollack_cfr,wire_length_um,2.00531e+06
pollack_cfr-1v1,bench_cycles,67855
pollack_cfr-1v1,bench_cycles_per_sample,4
pollack_cfr-1v1,bench_latency_cycles,1527
pollack_cfr-1v1,bench_latency_spread_cycles,0
pollack_cfr-1v1,bench_steady_end_ns,465202
pollack_cfr-1v1,bench_steady_start_ns,229147
pollack_cfr-1v1,bench_traffic_end_ns,473986
pollack_cfr-1v1,bench_traffic_start_ns,227238
pollack_cfr-1v1,cell_area_um2,731708
pollack_cfr-1v1,core_area_um2,1.8212e+06
pollack_cfr-1v1,die_area_um2,1.88747e+06
pollack_cfr-1v1,excepted_endpoints,324
pollack_cfr-1v1,exceptions,6
pollack_cfr-1v1,hold_slack_ns,0.059764
pollack_cfr-1v1,latency_change_cycles,0
pollack_cfr-1v1,max_delays_ns,6.993
pollack_cfr-1v1,period_ns,6.993
pollack_cfr-1v1,power_mw,26.6298
pollack_cfr-1v1,setup_slack_ns,0.448843
pollack_cfr-1v1,synth_cells,42443
pollack_cfr-1v1,timed_endpoints,22732
pollack_cfr-1v1,wire_length_um,2.0018e+06
pollack_cfr-1v2,bench_cycles,67855
pollack_cfr-1v2,bench_cycles_per_sample,4
pollack_cfr-1v2,bench_latency_cycles,1527
pollack_cfr-1v2,bench_latency_spread_cycles,0
pollack_cfr-1v2,bench_steady_end_ns,465202
pollack_cfr-1v2,bench_steady_start_ns,229147
pollack_cfr-1v2,bench_traffic_end_ns,473986
pollack_cfr-1v2,bench_traffic_start_ns,227238
pollack_cfr-1v2,cell_area_um2,748634
pollack_cfr-1v2,core_area_um2,1.8212e+06
pollack_cfr-1v2,die_area_um2,1.88747e+06
pollack_cfr-1v2,excepted_endpoints,324
pollack_cfr-1v2,exceptions,6
pollack_cfr-1v2,hold_slack_ns,0.059799
pollack_cfr-1v2,latency_change_cycles,0
pollack_cfr-1v2,max_delays_ns,6.993
pollack_cfr-1v2,period_ns,6.993
pollack_cfr-1v2,power_mw,46.9809
pollack_cfr-1v2,setup_slack_ns,0.448579
pollack_cfr-1v2,synth_cells,42330
pollack_cfr-1v2,timed_endpoints,22732
pollack_cfr-1v2,wire_length_um,2.01746e+06
