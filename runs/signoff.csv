name,figure,value
tcon,bench_cycles,207603
tcon,bench_mac_lanes,4
tcon,bench_solve_cycles,7229
tcon,bench_window_end_ns,1.59078e+06
tcon,bench_window_start_ns,1.54158e+06
tcon,cell_area_um2,757367
tcon,core_area_um2,3.11392e+06
tcon,die_area_um2,6.17026e+06
tcon,excepted_endpoints,3390
tcon,exceptions,22
tcon,hold_slack_ns,0.113882
tcon,max_delays_ns,114.332
tcon,multicycles,11
tcon,period_ns,8.333
tcon,power_mw,74.7691
tcon,setup_slack_ns,0.79724
tcon,solve_rate,0.0595703
tcon,synth_cells,41760
tcon,timed_endpoints,85435
tcon,wire_length_um,2.9094e+06
