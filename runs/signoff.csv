name,figure,value
txbf,bench_latency_cycles,13
txbf,bench_report_load_us,8.462
txbf,bench_tone_rate_mtps,265.7
txbf,bench_workload_end_ns,17459.8
txbf,bench_workload_start_ns,9742.6
txbf,cell_area_um2,11748
txbf,core_area_um2,41849.5
txbf,die_area_um2,43686.8
txbf,excepted_endpoints,1228
txbf,exceptions,12
txbf,hold_slack_ns,0.005593
txbf,max_delays_ns,12.823
txbf,period_ns,0.941
txbf,power_mw,60.3392
txbf,setup_slack_ns,0.010001
txbf,synth_cells,82776
txbf,timed_endpoints,33432
txbf,wire_length_um,519826
txbf-eco1,bench_latency_cycles,13
txbf-eco1,bench_report_load_us,8.462
txbf-eco1,bench_tone_rate_mtps,265.7
txbf-eco1,bench_workload_end_ns,17459.8
txbf-eco1,bench_workload_start_ns,9742.6
txbf-eco1,cell_area_um2,11749.1
txbf-eco1,core_area_um2,41849.5
txbf-eco1,die_area_um2,43686.8
txbf-eco1,excepted_endpoints,1228
txbf-eco1,exceptions,12
txbf-eco1,hold_slack_ns,0.005592
txbf-eco1,max_delays_ns,12.823
txbf-eco1,period_ns,0.941
txbf-eco1,power_mw,60.3397
txbf-eco1,setup_slack_ns,0.010047
txbf-eco1,synth_cells,82810
txbf-eco1,timed_endpoints,33432
txbf-eco1,wire_length_um,520082
