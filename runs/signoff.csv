name,figure,value
home_buffer,bench_cycles,28244
home_buffer,bench_latency_cycles,9
home_buffer,bench_terms_per_cycle,0.755
home_buffer,bench_window_end_ns,19250.1
home_buffer,bench_window_start_ns,16374.2
home_buffer,cell_area_um2,11316.9
home_buffer,core_area_um2,60130.7
home_buffer,die_area_um2,60298.2
home_buffer,excepted_endpoints,1412
home_buffer,exceptions,17
home_buffer,hold_slack_ns,0.007986
home_buffer,max_delays_ns,1.572
home_buffer,period_ns,0.9375
home_buffer,power_mw,132.212
home_buffer,setup_slack_ns,0.013214
home_buffer,synth_cells,60409
home_buffer,timed_endpoints,63427
home_buffer,wire_length_um,814198
home_buffer_final,bench_cycles,28244
home_buffer_final,bench_latency_cycles,9
home_buffer_final,bench_terms_per_cycle,0.755
home_buffer_final,bench_window_end_ns,19250.1
home_buffer_final,bench_window_start_ns,16374.2
home_buffer_final,cell_area_um2,11683.4
home_buffer_final,cell_utilisation_pct,28.8708
home_buffer_final,core_area_um2,60130.7
home_buffer_final,die_area_um2,60298.2
home_buffer_final,excepted_endpoints,1412
home_buffer_final,exceptions,17
home_buffer_final,hold_slack_ns,0.007673
home_buffer_final,max_delays_ns,1.572
home_buffer_final,period_ns,0.9375
home_buffer_final,power_mw,134.26
home_buffer_final,setup_slack_ns,0.020873
home_buffer_final,synth_cells,62741
home_buffer_final,timed_endpoints,66811
home_buffer_final,wire_length_um,842664
