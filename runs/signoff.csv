name,figure,value
ulrx,bench_missed_windows,0
ulrx,bench_window_cycles,2048
ulrx,cell_area_um2,13359
ulrx,core_area_um2,66942.8
ulrx,die_area_um2,68132.8
ulrx,excepted_endpoints,436
ulrx,exceptions,27
ulrx,hold_slack_ns,0.008602
ulrx,max_delays_ns,0.709
ulrx,period_ns,0.709
ulrx,power_mw,123.02
ulrx,setup_slack_ns,0.010833
ulrx,synth_cells,67179
ulrx,timed_endpoints,81118
ulrx,wire_length_um,702239
