name,figure,value
zsp,aspect_ratio,1.40773
zsp,bench_burst_cycles,50
zsp,bench_idle_end_ns,39257
zsp,bench_idle_start_ns,1254
zsp,bench_load_end_ns,8.5321e+06
zsp,bench_load_start_ns,6.32984e+06
zsp,bench_lost_samples_2x4,0
zsp,bench_lost_samples_8x16,0
zsp,bench_transform_cycles,10311
zsp,cell_area_um2,1.15706e+06
zsp,core_area_um2,7.01496e+06
zsp,die_area_um2,7.09701e+06
zsp,excepted_endpoints,2884
zsp,exceptions,28
zsp,hold_slack_ns,0.082643
zsp,max_delays_ns,23.333
zsp,period_ns,8.333
zsp,power_mw,41.556
zsp,setup_slack_ns,0.4801
zsp,synth_cells,106053
zsp,timed_endpoints,33900
zsp,wire_length_um,4.17915e+06
zsp-sat,aspect_ratio,1.4101
zsp-sat,bench_burst_cycles,50
zsp-sat,bench_idle_end_ns,39257
zsp-sat,bench_idle_start_ns,1254
zsp-sat,bench_load_end_ns,8.5321e+06
zsp-sat,bench_load_start_ns,6.32984e+06
zsp-sat,bench_lost_samples_2x4,0
zsp-sat,bench_lost_samples_8x16,0
zsp-sat,bench_transform_cycles,10311
zsp-sat,cell_area_um2,1.21921e+06
zsp-sat,core_area_um2,7.00307e+06
zsp-sat,die_area_um2,7.08506e+06
zsp-sat,excepted_endpoints,2876
zsp-sat,exceptions,28
zsp-sat,hold_slack_ns,0.066226
zsp-sat,max_delays_ns,23.333
zsp-sat,period_ns,8.333
zsp-sat,power_mw,49.4607
zsp-sat,setup_slack_ns,0.198916
zsp-sat,synth_cells,106104
zsp-sat,timed_endpoints,36096
zsp-sat,wire_length_um,4.42942e+06
