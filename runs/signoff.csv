name,figure,value
pbx,bench_bin_per_kcycle,1000
pbx,bench_pass_cycles,4
pbx,bench_prim_per_kcycle,1000
pbx,bench_ring_per_kcycle,1000
pbx,cell_area_um2,8155.56
pbx,core_area_um2,25436.9
pbx,die_area_um2,26873.9
pbx,excepted_endpoints,12706
pbx,exceptions,12
pbx,hold_slack_ns,0.009261
pbx,max_delays_ns,7.61689
pbx,period_ns,0.888888
pbx,power_mw,150.035
pbx,setup_slack_ns,0.011799
pbx,synth_cells,47293
pbx,timed_endpoints,78404
pbx,wire_length_um,603677
