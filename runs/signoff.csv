name,figure,value
troon_roc,bench_dropped_samples,0
troon_roc,bench_input_msps,160
troon_roc,bench_merge_latency_cycles,26.5
troon_roc,cell_area_um2,1.23393e+06
troon_roc,core_area_um2,3.62948e+06
troon_roc,die_area_um2,6.81732e+06
troon_roc,excepted_endpoints,758
troon_roc,exceptions,17
troon_roc,hold_slack_ns,0.023979
troon_roc,max_delays_ns,7.407
troon_roc,multicycles,1
troon_roc,period_ns,7.407
troon_roc,power_mw,69.4846
troon_roc,setup_slack_ns,-0.835159
troon_roc,synth_cells,41309
troon_roc,timed_endpoints,108149
troon_roc,wire_length_um,3.74408e+06
