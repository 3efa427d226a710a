name,figure,value
dpd_est,bench_lanes,1
dpd_est,bench_window_cycles,41058
dpd_est,cell_area_um2,863183
dpd_est,core_area_um2,2.67384e+06
dpd_est,die_area_um2,2.74727e+06
dpd_est,excepted_endpoints,450
dpd_est,exceptions,15
dpd_est,hold_slack_ns,0.047977
dpd_est,max_delays_ns,8
dpd_est,period_ns,8.474
dpd_est,power_mw,36.7665
dpd_est,setup_slack_ns,0.492806
dpd_est,synth_cells,38908
dpd_est,timed_endpoints,36627
dpd_est,window_cycle_excess,98
dpd_est,wire_length_um,2.43465e+06
