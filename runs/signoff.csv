name,figure,value
home_buffer,bench_cycles,28244
home_buffer,bench_latency_cycles,9
home_buffer,bench_terms_per_cycle,0.755
home_buffer,bench_window_end_ns,19250.1
home_buffer,bench_window_start_ns,16374.2
home_buffer,cell_area_um2,11826.5
home_buffer,core_area_um2,60130.7
home_buffer,die_area_um2,60298.2
home_buffer,excepted_endpoints,1384
home_buffer,exceptions,16
home_buffer,hold_slack_ns,0.004901
home_buffer,max_delays_ns,0.8
home_buffer,period_ns,0.9375
home_buffer,power_mw,131.364
home_buffer,setup_slack_ns,-0.044344
home_buffer,synth_cells,60559
home_buffer,timed_endpoints,62471
home_buffer,wire_length_um,819795
