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
txbf-1125mhz,bench_latency_cycles,13
txbf-1125mhz,bench_report_load_us,7.994
txbf-1125mhz,bench_tone_rate_mtps,281.2
txbf-1125mhz,bench_workload_end_ns,16493.1
txbf-1125mhz,bench_workload_start_ns,9203.2
txbf-1125mhz,cell_area_um2,11788.5
txbf-1125mhz,core_area_um2,41849.5
txbf-1125mhz,die_area_um2,43686.8
txbf-1125mhz,excepted_endpoints,1228
txbf-1125mhz,exceptions,12
txbf-1125mhz,hold_slack_ns,0.006081
txbf-1125mhz,max_delays_ns,12.6667
txbf-1125mhz,period_ns,0.8889
txbf-1125mhz,power_mw,63.6017
txbf-1125mhz,setup_slack_ns,0.004021
txbf-1125mhz,synth_cells,82810
txbf-1125mhz,timed_endpoints,33432
txbf-1125mhz,wire_length_um,523305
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
txbf-eco2,bench_latency_cycles,13
txbf-eco2,bench_report_load_us,8.462
txbf-eco2,bench_tone_rate_mtps,265.7
txbf-eco2,bench_workload_end_ns,17446.6
txbf-eco2,bench_workload_start_ns,9729.5
txbf-eco2,cell_area_um2,11759.8
txbf-eco2,core_area_um2,41849.5
txbf-eco2,die_area_um2,43686.8
txbf-eco2,excepted_endpoints,1228
txbf-eco2,exceptions,12
txbf-eco2,hold_slack_ns,0.006127
txbf-eco2,max_delays_ns,12.823
txbf-eco2,period_ns,0.941
txbf-eco2,power_mw,60.1204
txbf-eco2,setup_slack_ns,0.014085
txbf-eco2,synth_cells,83033
txbf-eco2,timed_endpoints,33432
txbf-eco2,wire_length_um,522732
