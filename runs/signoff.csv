name,figure,value
pheasant_bru,bench_checkpoints_per_kcycle,1000
pheasant_bru,bench_kill_latency_max,5
pheasant_bru,bench_reports_per_kcycle,8000
pheasant_bru,bench_restore_latency_max,5
pheasant_bru,bench_window_end_ns,2698
pheasant_bru,bench_window_start_ns,198
pheasant_bru,cell_area_um2,8730.69
pheasant_bru,core_area_um2,23041.4
pheasant_bru,die_area_um2,23701.8
pheasant_bru,excepted_endpoints,1096
pheasant_bru,exceptions,10
pheasant_bru,hold_slack_ns,0.005189
pheasant_bru,max_delays_ns,1.25
pheasant_bru,period_ns,1.25
pheasant_bru,power_mw,72.9665
pheasant_bru,setup_slack_ns,0.007349
pheasant_bru,synth_cells,42491
pheasant_bru,timed_endpoints,53724
pheasant_bru,wire_length_um,703470
pheasant_bru-eco1,bench_checkpoints_per_kcycle,1000
pheasant_bru-eco1,bench_kill_latency_max,5
pheasant_bru-eco1,bench_reports_per_kcycle,8000
pheasant_bru-eco1,bench_restore_latency_max,5
pheasant_bru-eco1,bench_window_end_ns,2698
pheasant_bru-eco1,bench_window_start_ns,198
pheasant_bru-eco1,cell_area_um2,8761.06
pheasant_bru-eco1,core_area_um2,23041.4
pheasant_bru-eco1,die_area_um2,23701.8
pheasant_bru-eco1,excepted_endpoints,1228
pheasant_bru-eco1,exceptions,10
pheasant_bru-eco1,hold_slack_ns,0.005191
pheasant_bru-eco1,max_delays_ns,1.25
pheasant_bru-eco1,period_ns,1.25
pheasant_bru-eco1,power_mw,72.9799
pheasant_bru-eco1,setup_slack_ns,0.007363
pheasant_bru-eco1,synth_cells,44534
pheasant_bru-eco1,timed_endpoints,53854
pheasant_bru-eco1,wire_length_um,705424
