name,figure,value
tcon,bench_cycles,250610
tcon,bench_mac_lanes,2
tcon,bench_solve_cycles,13352
tcon,bench_window_end_ns,1.90523e+06
tcon,bench_window_start_ns,1.85603e+06
tcon,cell_area_um2,722434
tcon,core_area_um2,3.05784e+06
tcon,die_area_um2,6.09102e+06
tcon,excepted_endpoints,3372
tcon,exceptions,22
tcon,hold_slack_ns,0.087046
tcon,max_delays_ns,114.332
tcon,multicycles,11
tcon,period_ns,8.333
tcon,power_mw,74.9271
tcon,setup_slack_ns,1.09159
tcon,solve_rate,0.0390625
tcon,synth_cells,38945
tcon,timed_endpoints,83414
tcon,wire_length_um,2.92657e+06
