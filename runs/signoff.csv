name,figure,value
pbx,bench_bin_per_kcycle,1000
pbx,bench_pass_cycles,4
pbx,bench_prim_per_kcycle,1000
pbx,bench_ring_per_kcycle,1000
pbx,cell_area_um2,7853.66
pbx,core_area_um2,25436.9
pbx,die_area_um2,26873.9
pbx,excepted_endpoints,12700
pbx,exceptions,12
pbx,hold_slack_ns,0.010023
pbx,max_delays_ns,2.77689
pbx,period_ns,0.888888
pbx,power_mw,149.597
pbx,setup_slack_ns,0.007101
pbx,synth_cells,44804
pbx,timed_endpoints,68091
pbx,wire_length_um,547673
