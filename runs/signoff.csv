name,figure,value
tcon,bench_cycles,250610
tcon,bench_mac_lanes,2
tcon,bench_solve_cycles,13352
tcon,bench_window_end_ns,1.90523e+06
tcon,bench_window_start_ns,1.85603e+06
tcon,cell_area_um2,731181
tcon,core_area_um2,3.05784e+06
tcon,die_area_um2,6.09102e+06
tcon,excepted_endpoints,3372
tcon,exceptions,22
tcon,hold_slack_ns,0.111824
tcon,max_delays_ns,114.332
tcon,multicycles,11
tcon,period_ns,8.333
tcon,power_mw,75.8887
tcon,setup_slack_ns,0.543659
tcon,solve_rate,0.0390625
tcon,synth_cells,38773
tcon,timed_endpoints,84048
tcon,wire_length_um,2.94546e+06
tcon_eco,bench_cycles,250610
tcon_eco,bench_mac_lanes,2
tcon_eco,bench_solve_cycles,13352
tcon_eco,bench_window_end_ns,1.90523e+06
tcon_eco,bench_window_start_ns,1.85603e+06
tcon_eco,cell_area_um2,733239
tcon_eco,core_area_um2,3.05784e+06
tcon_eco,die_area_um2,6.09102e+06
tcon_eco,excepted_endpoints,3372
tcon_eco,exceptions,22
tcon_eco,hold_slack_ns,0.135906
tcon_eco,max_delays_ns,114.332
tcon_eco,multicycles,11
tcon_eco,period_ns,8.333
tcon_eco,power_mw,75.7977
tcon_eco,setup_slack_ns,0.26405
tcon_eco,solve_rate,0.0390625
tcon_eco,synth_cells,38901
tcon_eco,timed_endpoints,83928
tcon_eco,wire_length_um,3.021e+06
