name,figure,value
tofh_chip,bench_burst_throughput_pct,100
tofh_chip,bench_latency_max_cycles,14
tofh_chip,cell_area_um2,0
tofh_chip,core_area_um2,9.71569e+06
tofh_chip,die_area_um2,9.71569e+06
tofh_chip,excepted_endpoints,21
tofh_chip,exceptions,14
tofh_chip,hold_slack_ns,0.223479
tofh_chip,max_delays_ns,10
tofh_chip,multicycles,3
tofh_chip,period_ns,10
tofh_chip,power_mw,42.8571
tofh_chip,setup_slack_ns,0.073083
tofh_chip,synth_cells,62
tofh_chip,timed_endpoints,116
tofh_chip,wire_length_um,30248.4
tofh_chip_110,bench_burst_throughput_pct,100
tofh_chip_110,bench_latency_max_cycles,14
tofh_chip_110,cell_area_um2,0
tofh_chip_110,core_area_um2,9.71569e+06
tofh_chip_110,die_area_um2,9.71569e+06
tofh_chip_110,excepted_endpoints,33
tofh_chip_110,exceptions,16
tofh_chip_110,hold_slack_ns,0.046081
tofh_chip_110,max_delays_ns,9.09
tofh_chip_110,multicycles,3
tofh_chip_110,period_ns,9.09
tofh_chip_110,power_mw,46.3206
tofh_chip_110,setup_slack_ns,-0.245901
tofh_chip_110,synth_cells,62
tofh_chip_110,timed_endpoints,116
tofh_chip_110,wire_length_um,30242.6
tofh_chip_eco1,bench_burst_throughput_pct,100
tofh_chip_eco1,bench_latency_max_cycles,14
tofh_chip_eco1,cell_area_um2,0
tofh_chip_eco1,core_area_um2,9.71569e+06
tofh_chip_eco1,die_area_um2,9.71569e+06
tofh_chip_eco1,excepted_endpoints,21
tofh_chip_eco1,exceptions,14
tofh_chip_eco1,hold_slack_ns,0.22346
tofh_chip_eco1,max_delays_ns,10
tofh_chip_eco1,multicycles,3
tofh_chip_eco1,period_ns,10
tofh_chip_eco1,power_mw,42.9325
tofh_chip_eco1,setup_slack_ns,0.072814
tofh_chip_eco1,synth_cells,62
tofh_chip_eco1,timed_endpoints,116
tofh_chip_eco1,wire_length_um,30248.4
tofh_core,bench_burst_throughput_pct,100
tofh_core,bench_latency_max_cycles,14
tofh_core,cell_area_um2,669165
tofh_core,core_area_um2,5.63569e+06
tofh_core,die_area_um2,5.74331e+06
tofh_core,excepted_endpoints,14588
tofh_core,exceptions,29
tofh_core,hold_slack_ns,0.099985
tofh_core,max_delays_ns,10
tofh_core,multicycles,3
tofh_core,period_ns,10
tofh_core,power_mw,24.7672
tofh_core,setup_slack_ns,0.150663
tofh_core,synth_cells,21934
tofh_core,timed_endpoints,40910
tofh_core,wire_length_um,2.19683e+06
tofh_core_110,bench_burst_throughput_pct,100
tofh_core_110,bench_latency_max_cycles,14
tofh_core_110,cell_area_um2,672598
tofh_core_110,core_area_um2,5.63569e+06
tofh_core_110,die_area_um2,5.74331e+06
tofh_core_110,excepted_endpoints,16236
tofh_core_110,exceptions,37
tofh_core_110,hold_slack_ns,0.099985
tofh_core_110,max_delays_ns,9.09
tofh_core_110,multicycles,3
tofh_core_110,period_ns,9.09
tofh_core_110,power_mw,26.6605
tofh_core_110,setup_slack_ns,-0.385849
tofh_core_110,synth_cells,21920
tofh_core_110,timed_endpoints,40970
tofh_core_110,wire_length_um,2.26053e+06
tofh_core_eco1,bench_burst_throughput_pct,100
tofh_core_eco1,bench_latency_max_cycles,14
tofh_core_eco1,cell_area_um2,672328
tofh_core_eco1,core_area_um2,5.63569e+06
tofh_core_eco1,die_area_um2,5.74331e+06
tofh_core_eco1,excepted_endpoints,14612
tofh_core_eco1,exceptions,29
tofh_core_eco1,hold_slack_ns,0.099985
tofh_core_eco1,max_delays_ns,10
tofh_core_eco1,multicycles,3
tofh_core_eco1,period_ns,10
tofh_core_eco1,power_mw,24.8425
tofh_core_eco1,setup_slack_ns,0.150595
tofh_core_eco1,synth_cells,21934
tofh_core_eco1,timed_endpoints,40970
tofh_core_eco1,wire_length_um,2.2604e+06
