name,figure,value
naos_ppe,bench_cycles,41027
naos_ppe,bench_frame_overhead_cycles,4
naos_ppe,bench_full_load_end_ns,284835
naos_ppe,bench_full_load_start_ns,18326.3
naos_ppe,bench_idle_end_ns,311149
naos_ppe,bench_idle_start_ns,287765
naos_ppe,bench_verdict_latency_cycles,6
naos_ppe,cell_area_um2,939540
naos_ppe,core_area_um2,4.20711e+06
naos_ppe,die_area_um2,4.29836e+06
naos_ppe,excepted_endpoints,14084
naos_ppe,exceptions,18
naos_ppe,hold_slack_ns,0.026943
naos_ppe,max_delays_ns,48.695
naos_ppe,multicycles,3
naos_ppe,period_ns,8.695
naos_ppe,power_mw,4.25054
naos_ppe,setup_slack_ns,0.239726
naos_ppe,synth_cells,34003
naos_ppe,timed_endpoints,47286
naos_ppe,wire_length_um,3.86772e+06
naos_ppe_eco,bench_cycles,41027
naos_ppe_eco,bench_frame_overhead_cycles,4
naos_ppe_eco,bench_full_load_end_ns,284835
naos_ppe_eco,bench_full_load_start_ns,18326.3
naos_ppe_eco,bench_idle_end_ns,311149
naos_ppe_eco,bench_idle_start_ns,287765
naos_ppe_eco,bench_verdict_latency_cycles,6
naos_ppe_eco,cell_area_um2,964299
naos_ppe_eco,core_area_um2,4.20711e+06
naos_ppe_eco,die_area_um2,4.29836e+06
naos_ppe_eco,excepted_endpoints,13964
naos_ppe_eco,exceptions,18
naos_ppe_eco,hold_slack_ns,0.000828
naos_ppe_eco,max_delays_ns,48.695
naos_ppe_eco,multicycles,3
naos_ppe_eco,period_ns,8.695
naos_ppe_eco,power_mw,5.30084
naos_ppe_eco,setup_slack_ns,0.364741
naos_ppe_eco,synth_cells,33531
naos_ppe_eco,timed_endpoints,46945
naos_ppe_eco,wire_length_um,3.83264e+06
