name,figure,value
tmcc_top,bench_arrival_cycles,2.94649e+06
tmcc_top,bench_bch_end_ns,1.56595e+06
tmcc_top,bench_bch_start_ns,1.42169e+06
tmcc_top,bench_decode_cycles,279430
tmcc_top,bench_iteration_cycles,13322.3
tmcc_top,bench_peak_end_ns,1.42169e+06
tmcc_top,bench_peak_iterations,3
tmcc_top,bench_peak_start_ns,977806
tmcc_top,bench_stall_pct,1.081
tmcc_top,bench_standby_end_ns,2.06919e+06
tmcc_top,bench_standby_start_ns,1.79635e+06
tmcc_top,bench_symbol_period_cycles,2.647
tmcc_top,bench_window_end_ns,1.56639e+06
tmcc_top,bench_window_start_ns,977228
tmcc_top,cell_area_um2,942425
tmcc_top,core_area_um2,7.98347e+06
tmcc_top,decode_slack_cycles,2.66706e+06
tmcc_top,die_area_um2,8.10142e+06
tmcc_top,die_aspect,1.01701
tmcc_top,excepted_endpoints,1134
tmcc_top,exceptions,16
tmcc_top,hold_slack_ns,0.116202
tmcc_top,max_delays_ns,11.111
tmcc_top,period_ns,11.111
tmcc_top,power_mw,69.5334
tmcc_top,setup_slack_ns,0.710539
tmcc_top,synth_cells,42935
tmcc_top,timed_endpoints,34996
tmcc_top,wire_length_um,3.26085e+06
