name,figure,value
agc_chain,bench_path_excess_cycles,6
agc_chain,bench_samples_per_cycle,1
agc_chain,bench_step_latency_cycles,8
agc_chain,cell_area_um2,407371
agc_chain,core_area_um2,1.30548e+06
agc_chain,die_area_um2,1.34057e+06
agc_chain,excepted_endpoints,4466
agc_chain,exceptions,12
agc_chain,hold_slack_ns,0.03486
agc_chain,max_delays_ns,8
agc_chain,period_ns,8.68
agc_chain,power_mw,32.8666
agc_chain,setup_slack_ns,0.054905
agc_chain,synth_cells,22274
agc_chain,timed_endpoints,13862
agc_chain,wire_length_um,2.04879e+06
agc_top,bench_path_excess_cycles,6
agc_top,bench_samples_per_cycle,1
agc_top,bench_step_latency_cycles,8
agc_top,cell_area_um2,299831
agc_top,core_area_um2,6.82904e+06
agc_top,die_area_um2,7.04404e+06
agc_top,excepted_endpoints,5108
agc_top,exceptions,13
agc_top,hold_slack_ns,0.030996
agc_top,max_delays_ns,8
agc_top,period_ns,8.68
agc_top,power_mw,151.527
agc_top,setup_slack_ns,0.819059
agc_top,synth_cells,16881
agc_top,timed_endpoints,13254
agc_top,wire_length_um,1.12506e+06
agc_top_eco1,bench_path_excess_cycles,6
agc_top_eco1,bench_samples_per_cycle,1
agc_top_eco1,bench_step_latency_cycles,8
agc_top_eco1,cell_area_um2,303429
agc_top_eco1,core_area_um2,6.82904e+06
agc_top_eco1,die_area_um2,7.04404e+06
agc_top_eco1,excepted_endpoints,5108
agc_top_eco1,exceptions,13
agc_top_eco1,hold_slack_ns,0.023425
agc_top_eco1,max_delays_ns,8
agc_top_eco1,period_ns,8.68
agc_top_eco1,power_mw,155.096
agc_top_eco1,setup_slack_ns,0.275155
agc_top_eco1,synth_cells,16830
agc_top_eco1,timed_endpoints,13174
agc_top_eco1,wire_length_um,1.18604e+06
