name,figure,value
tmcc_top,bench_arrival_cycles,2.94649e+06
tmcc_top,bench_bch_end_ns,1.4094e+06
tmcc_top,bench_bch_start_ns,1.27956e+06
tmcc_top,bench_decode_cycles,279430
tmcc_top,bench_iteration_cycles,13322.3
tmcc_top,bench_peak_end_ns,1.27956e+06
tmcc_top,bench_peak_iterations,3
tmcc_top,bench_peak_start_ns,880105
tmcc_top,bench_stall_pct,1.081
tmcc_top,bench_standby_end_ns,1.86228e+06
tmcc_top,bench_standby_start_ns,1.61674e+06
tmcc_top,bench_symbol_period_cycles,2.647
tmcc_top,bench_window_end_ns,1.40979e+06
tmcc_top,bench_window_start_ns,879605
tmcc_top,cell_area_um2,964990
tmcc_top,core_area_um2,7.98347e+06
tmcc_top,decode_slack_cycles,2.66706e+06
tmcc_top,die_area_um2,8.10142e+06
tmcc_top,die_aspect,1.01701
tmcc_top,excepted_endpoints,1135
tmcc_top,exceptions,17
tmcc_top,hold_slack_ns,0.104986
tmcc_top,max_delays_ns,21
tmcc_top,period_ns,10
tmcc_top,power_mw,69.2582
tmcc_top,setup_slack_ns,0.111857
tmcc_top,synth_cells,43616
tmcc_top,timed_endpoints,35358
tmcc_top,wire_length_um,3.33322e+06
tmcc_top_compact,bench_arrival_cycles,2.94649e+06
tmcc_top_compact,bench_bch_end_ns,1.4094e+06
tmcc_top_compact,bench_bch_start_ns,1.27956e+06
tmcc_top_compact,bench_decode_cycles,279430
tmcc_top_compact,bench_iteration_cycles,13322.3
tmcc_top_compact,bench_peak_end_ns,1.27956e+06
tmcc_top_compact,bench_peak_iterations,3
tmcc_top_compact,bench_peak_start_ns,880105
tmcc_top_compact,bench_stall_pct,1.081
tmcc_top_compact,bench_standby_end_ns,1.86228e+06
tmcc_top_compact,bench_standby_start_ns,1.61674e+06
tmcc_top_compact,bench_symbol_period_cycles,2.647
tmcc_top_compact,bench_window_end_ns,1.40979e+06
tmcc_top_compact,bench_window_start_ns,879605
tmcc_top_compact,cell_area_um2,967331
tmcc_top_compact,core_area_um2,6.13944e+06
tmcc_top_compact,decode_slack_cycles,2.66706e+06
tmcc_top_compact,die_area_um2,6.2429e+06
tmcc_top_compact,die_aspect,1.00101
tmcc_top_compact,excepted_endpoints,1135
tmcc_top_compact,exceptions,17
tmcc_top_compact,hold_slack_ns,0.120998
tmcc_top_compact,max_delays_ns,21
tmcc_top_compact,period_ns,10
tmcc_top_compact,power_mw,69.1419
tmcc_top_compact,setup_slack_ns,0.090105
tmcc_top_compact,synth_cells,43616
tmcc_top_compact,timed_endpoints,35358
tmcc_top_compact,wire_length_um,3.19113e+06
