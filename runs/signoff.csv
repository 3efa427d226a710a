name,figure,value
dpd_est,bench_lanes,1
dpd_est,bench_window_cycles,41063
dpd_est,cell_area_um2,767128
dpd_est,core_area_um2,2.5352e+06
dpd_est,die_area_um2,2.60672e+06
dpd_est,excepted_endpoints,450
dpd_est,exceptions,15
dpd_est,hold_slack_ns,0.039589
dpd_est,max_delays_ns,8
dpd_est,period_ns,8.474
dpd_est,power_mw,26.0174
dpd_est,setup_slack_ns,0.34795
dpd_est,synth_cells,32694
dpd_est,timed_endpoints,35025
dpd_est,window_cycle_excess,103
dpd_est,wire_length_um,2.28305e+06
dpd_est_hold,bench_lanes,1
dpd_est_hold,bench_window_cycles,41063
dpd_est_hold,cell_area_um2,767128
dpd_est_hold,core_area_um2,2.5352e+06
dpd_est_hold,die_area_um2,2.60672e+06
dpd_est_hold,excepted_endpoints,453
dpd_est_hold,exceptions,15
dpd_est_hold,hold_slack_ns,0.039337
dpd_est_hold,max_delays_ns,8
dpd_est_hold,period_ns,8.474
dpd_est_hold,power_mw,26.0422
dpd_est_hold,setup_slack_ns,0.34795
dpd_est_hold,synth_cells,32716
dpd_est_hold,timed_endpoints,35035
dpd_est_hold,window_cycle_excess,103
dpd_est_hold,wire_length_um,2.28579e+06
