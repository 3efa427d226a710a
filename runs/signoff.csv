name,figure,value
dpd_est,bench_lanes,1
dpd_est,bench_window_cycles,41064
dpd_est,cell_area_um2,779388
dpd_est,core_area_um2,2.5352e+06
dpd_est,die_area_um2,2.60672e+06
dpd_est,excepted_endpoints,453
dpd_est,exceptions,15
dpd_est,hold_slack_ns,0.045432
dpd_est,max_delays_ns,8
dpd_est,period_ns,8.474
dpd_est,power_mw,26.5462
dpd_est,setup_slack_ns,0.531754
dpd_est,synth_cells,33488
dpd_est,timed_endpoints,35797
dpd_est,window_cycle_excess,104
dpd_est,wire_length_um,2.2469e+06
dpd_est_fast,bench_lanes,1
dpd_est_fast,bench_window_cycles,41064
dpd_est_fast,cell_area_um2,779388
dpd_est_fast,core_area_um2,2.5352e+06
dpd_est_fast,die_area_um2,2.60672e+06
dpd_est_fast,excepted_endpoints,453
dpd_est_fast,exceptions,15
dpd_est_fast,hold_slack_ns,0.045432
dpd_est_fast,max_delays_ns,8
dpd_est_fast,period_ns,8
dpd_est_fast,power_mw,28.0731
dpd_est_fast,setup_slack_ns,0.057754
dpd_est_fast,synth_cells,33488
dpd_est_fast,timed_endpoints,35797
dpd_est_fast,window_cycle_excess,104
dpd_est_fast,wire_length_um,2.2469e+06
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
dpd_est_m4,bench_lanes,1
dpd_est_m4,bench_window_cycles,41064
dpd_est_m4,cell_area_um2,732660
dpd_est_m4,core_area_um2,2.3559e+06
dpd_est_m4,die_area_um2,2.42485e+06
dpd_est_m4,excepted_endpoints,581
dpd_est_m4,exceptions,17
dpd_est_m4,hold_slack_ns,0.016274
dpd_est_m4,max_delays_ns,8
dpd_est_m4,multicycles,3
dpd_est_m4,period_ns,8
dpd_est_m4,power_mw,26.3288
dpd_est_m4,setup_slack_ns,0.05623
dpd_est_m4,synth_cells,32656
dpd_est_m4,timed_endpoints,33609
dpd_est_m4,window_cycle_excess,104
dpd_est_m4,wire_length_um,1.95946e+06
