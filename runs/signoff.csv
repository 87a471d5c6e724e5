name,figure,value
scu,bench_match_rate_permille,1000
scu,bench_read_latency_cycles,5
scu,bench_workload_end_ns,3217
scu,bench_workload_start_ns,2427
scu,cell_area_um2,6773.05
scu,core_area_um2,159754
scu,die_area_um2,223584
scu,excepted_endpoints,55292
scu,exceptions,26
scu,hold_slack_ns,5.6e-05
scu,max_delays_ns,13.553
scu,period_ns,10
scu,power_mw,327.33
scu,setup_slack_ns,0.035067
scu,synth_cells,31705
scu,timed_endpoints,51231
scu,wire_length_um,1.292e+06
scu_1300,bench_match_rate_permille,1000
scu_1300,bench_read_latency_cycles,5
scu_1300,bench_workload_end_ns,3217
scu_1300,bench_workload_start_ns,2427
scu_1300,cell_area_um2,6749.4
scu_1300,core_area_um2,159754
scu_1300,die_area_um2,223584
scu_1300,excepted_endpoints,55292
scu_1300,exceptions,26
scu_1300,hold_slack_ns,0.001257
scu_1300,max_delays_ns,13.307
scu_1300,period_ns,10
scu_1300,power_mw,348.739
scu_1300,setup_slack_ns,0.031866
scu_1300,synth_cells,31698
scu_1300,timed_endpoints,51231
scu_1300,wire_length_um,1.2497e+06
scu_engine,bench_match_rate_permille,1000
scu_engine,bench_read_latency_cycles,5
scu_engine,bench_workload_end_ns,1905
scu_engine,bench_workload_start_ns,246
scu_engine,cell_area_um2,10837.5
scu_engine,core_area_um2,25962.6
scu_engine,die_area_um2,26780
scu_engine,excepted_endpoints,0
scu_engine,exceptions,3
scu_engine,hold_slack_ns,0.007182
scu_engine,period_ns,0.851
scu_engine,power_mw,65.2469
scu_engine,setup_slack_ns,0.025075
scu_engine,synth_cells,71273
scu_engine,timed_endpoints,66304
scu_engine,wire_length_um,394065
scu_engine_1300,bench_match_rate_permille,1000
scu_engine_1300,bench_read_latency_cycles,5
scu_engine_1300,bench_workload_end_ns,1722
scu_engine_1300,bench_workload_start_ns,222
scu_engine_1300,cell_area_um2,10837.5
scu_engine_1300,core_area_um2,25962.6
scu_engine_1300,die_area_um2,26780
scu_engine_1300,excepted_endpoints,0
scu_engine_1300,exceptions,3
scu_engine_1300,hold_slack_ns,0.006462
scu_engine_1300,period_ns,0.769
scu_engine_1300,power_mw,70.4735
scu_engine_1300,setup_slack_ns,0.015373
scu_engine_1300,synth_cells,71273
scu_engine_1300,timed_endpoints,66304
scu_engine_1300,wire_length_um,394065
