name,figure,value
louise_aqm,bench_cycles,6474
louise_aqm,bench_decisions_per_cycle,2
louise_aqm,bench_max_latency_cycles,6
louise_aqm,bench_workload_end_ns,5484.86
louise_aqm,bench_workload_start_ns,1956.86
louise_aqm,cell_area_um2,8985.39
louise_aqm,core_area_um2,19020.7
louise_aqm,die_area_um2,19020.7
louise_aqm,excepted_endpoints,4
louise_aqm,exceptions,8
louise_aqm,hold_slack_ns,0.004622
louise_aqm,max_delays_ns,11.176
louise_aqm,period_ns,1.176
louise_aqm,power_mw,85.0777
louise_aqm,setup_slack_ns,0.037199
louise_aqm,synth_cells,50266
louise_aqm,timed_endpoints,40267
louise_aqm,wire_length_um,521015
louise_aqm_1ghz,bench_cycles,6474
louise_aqm_1ghz,bench_decisions_per_cycle,2
louise_aqm_1ghz,bench_max_latency_cycles,6
louise_aqm_1ghz,bench_workload_end_ns,4664
louise_aqm_1ghz,bench_workload_start_ns,1664
louise_aqm_1ghz,cell_area_um2,9053.41
louise_aqm_1ghz,core_area_um2,19020.7
louise_aqm_1ghz,die_area_um2,19020.7
louise_aqm_1ghz,excepted_endpoints,4
louise_aqm_1ghz,exceptions,8
louise_aqm_1ghz,hold_slack_ns,0.011733
louise_aqm_1ghz,max_delays_ns,11
louise_aqm_1ghz,period_ns,1
louise_aqm_1ghz,power_mw,99.8774
louise_aqm_1ghz,setup_slack_ns,0.016198
louise_aqm_1ghz,synth_cells,51143
louise_aqm_1ghz,timed_endpoints,40179
louise_aqm_1ghz,wire_length_um,548479
louise_aqm_eco,bench_cycles,6474
louise_aqm_eco,bench_decisions_per_cycle,2
louise_aqm_eco,bench_max_latency_cycles,6
louise_aqm_eco,bench_workload_end_ns,5484.86
louise_aqm_eco,bench_workload_start_ns,1956.86
louise_aqm_eco,cell_area_um2,8985.39
louise_aqm_eco,core_area_um2,19020.7
louise_aqm_eco,die_area_um2,19020.7
louise_aqm_eco,excepted_endpoints,4
louise_aqm_eco,exceptions,8
louise_aqm_eco,hold_slack_ns,0.003357
louise_aqm_eco,max_delays_ns,11.176
louise_aqm_eco,period_ns,1.176
louise_aqm_eco,power_mw,85.0793
louise_aqm_eco,setup_slack_ns,0.037197
louise_aqm_eco,synth_cells,50797
louise_aqm_eco,timed_endpoints,40269
louise_aqm_eco,wire_length_um,521465
louise_aqm_p16,bench_cycles,6474
louise_aqm_p16,bench_decisions_per_cycle,2
louise_aqm_p16,bench_max_latency_cycles,6
louise_aqm_p16,bench_workload_end_ns,4664
louise_aqm_p16,bench_workload_start_ns,1664
louise_aqm_p16,cell_area_um2,11397.7
louise_aqm_p16,core_area_um2,22568.9
louise_aqm_p16,die_area_um2,22568.9
louise_aqm_p16,excepted_endpoints,4
louise_aqm_p16,exceptions,8
louise_aqm_p16,hold_slack_ns,0.00835
louise_aqm_p16,max_delays_ns,11
louise_aqm_p16,period_ns,1
louise_aqm_p16,power_mw,102.6
louise_aqm_p16,setup_slack_ns,0.006429
louise_aqm_p16,synth_cells,60255
louise_aqm_p16,timed_endpoints,53651
louise_aqm_p16,wire_length_um,673533
