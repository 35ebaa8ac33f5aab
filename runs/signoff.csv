name,figure,value
ulrx,bench_missed_windows,0
ulrx,bench_window_cycles,2048
ulrx,cell_area_um2,13391.5
ulrx,core_area_um2,66942.8
ulrx,die_area_um2,68132.8
ulrx,excepted_endpoints,436
ulrx,exceptions,27
ulrx,hold_slack_ns,0.006835
ulrx,max_delays_ns,0.709
ulrx,period_ns,0.709
ulrx,power_mw,124.583
ulrx,setup_slack_ns,0.009999
ulrx,synth_cells,68750
ulrx,timed_endpoints,81326
ulrx,wire_length_um,746925
ulrx_dual,bench_missed_windows,0
ulrx_dual,bench_window_cycles,2048
ulrx_dual,cell_area_um2,25863.2
ulrx_dual,core_area_um2,123311
ulrx_dual,die_area_um2,124925
ulrx_dual,excepted_endpoints,436
ulrx_dual,exceptions,27
ulrx_dual,hold_slack_ns,0.005653
ulrx_dual,max_delays_ns,0.709
ulrx_dual,period_ns,0.709
ulrx_dual,power_mw,247.118
ulrx_dual,setup_slack_ns,0.004548
ulrx_dual,synth_cells,131781
ulrx_dual,timed_endpoints,148754
ulrx_dual,wire_length_um,1.72746e+06
ulrx_dual_eco,bench_missed_windows,0
ulrx_dual_eco,bench_window_cycles,2048
ulrx_dual_eco,cell_area_um2,25661.8
ulrx_dual_eco,core_area_um2,123311
ulrx_dual_eco,die_area_um2,124925
ulrx_dual_eco,excepted_endpoints,436
ulrx_dual_eco,exceptions,27
ulrx_dual_eco,hold_slack_ns,0.006992
ulrx_dual_eco,max_delays_ns,0.709
ulrx_dual_eco,period_ns,0.709
ulrx_dual_eco,power_mw,247.344
ulrx_dual_eco,setup_slack_ns,0.003545
ulrx_dual_eco,synth_cells,127828
ulrx_dual_eco,timed_endpoints,148494
ulrx_dual_eco,wire_length_um,1.66205e+06
ulrx_eco,bench_missed_windows,0
ulrx_eco,bench_window_cycles,2048
ulrx_eco,cell_area_um2,13251.3
ulrx_eco,core_area_um2,66942.8
ulrx_eco,die_area_um2,68132.8
ulrx_eco,excepted_endpoints,436
ulrx_eco,exceptions,27
ulrx_eco,hold_slack_ns,0.007298
ulrx_eco,max_delays_ns,0.709
ulrx_eco,period_ns,0.709
ulrx_eco,power_mw,124.175
ulrx_eco,setup_slack_ns,0.015163
ulrx_eco,synth_cells,68236
ulrx_eco,timed_endpoints,81182
ulrx_eco,wire_length_um,703934
