name,figure,value
troon_roc,bench_dropped_samples,0
troon_roc,bench_input_msps,160
troon_roc,bench_merge_latency_cycles,27.6
troon_roc,bench_peak_end_ns,846441
troon_roc,bench_peak_start_ns,825085
troon_roc,cell_area_um2,1.24166e+06
troon_roc,core_area_um2,3.74562e+06
troon_roc,die_area_um2,6.98016e+06
troon_roc,excepted_endpoints,1150
troon_roc,exceptions,17
troon_roc,hold_slack_ns,0.047462
troon_roc,max_delays_ns,7.407
troon_roc,multicycles,1
troon_roc,period_ns,7.407
troon_roc,power_mw,80.3104
troon_roc,setup_slack_ns,0.043459
troon_roc,synth_cells,42774
troon_roc,timed_endpoints,113962
troon_roc,wire_length_um,4.61539e+06
