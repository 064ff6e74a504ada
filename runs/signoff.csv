name,figure,value
psb_slice,bench_load_hit_cycles,5
psb_slice,bench_mesh_out_pct,50
psb_slice,bench_newline_gbps,20.853
psb_slice,bench_push_gbps,28.803
psb_slice,bench_window_end_ns,5970.5
psb_slice,bench_window_start_ns,2637.5
psb_slice,cell_area_um2,7150.15
psb_slice,core_area_um2,24332
psb_slice,die_area_um2,24680.7
psb_slice,excepted_endpoints,0
psb_slice,exceptions,2
psb_slice,hold_slack_ns,0.011068
psb_slice,period_ns,1.111
psb_slice,power_mw,52.2652
psb_slice,setup_slack_ns,0.105174
psb_slice,synth_cells,34196
psb_slice,timed_endpoints,57197
psb_slice,wire_length_um,488113
psb_top,bench_load_hit_cycles,5
psb_top,bench_mesh_out_pct,50
psb_top,bench_newline_gbps,20.853
psb_top,bench_push_gbps,28.803
psb_top,bench_window_end_ns,5970.5
psb_top,bench_window_start_ns,2637.5
psb_top,cell_area_um2,9374.98
psb_top,core_area_um2,150740
psb_top,die_area_um2,151664
psb_top,excepted_endpoints,960
psb_top,exceptions,14
psb_top,hold_slack_ns,0.010083
psb_top,max_delays_ns,8
psb_top,period_ns,1.111
psb_top,power_mw,253.144
psb_top,setup_slack_ns,0.020971
psb_top,synth_cells,36740
psb_top,timed_endpoints,77618
psb_top,wire_length_um,1.28035e+06
