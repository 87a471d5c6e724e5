name,figure,value
scu_engine,bench_match_rate_permille,1000
scu_engine,bench_read_latency_cycles,5
scu_engine,bench_workload_end_ns,1905
scu_engine,bench_workload_start_ns,246
scu_engine,cell_area_um2,10797.4
scu_engine,core_area_um2,25962.6
scu_engine,die_area_um2,26780
scu_engine,excepted_endpoints,0
scu_engine,exceptions,3
scu_engine,hold_slack_ns,0.00064
scu_engine,period_ns,0.851
scu_engine,power_mw,65.3073
scu_engine,setup_slack_ns,0.027822
scu_engine,synth_cells,71166
scu_engine,timed_endpoints,66304
scu_engine,wire_length_um,393006
