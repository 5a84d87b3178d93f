name,figure,value
lychee_orx,bench_cycles,238963
lychee_orx,bench_fold_cycles,38942
lychee_orx,bench_lanes,2
lychee_orx,bench_lost_samples,0
lychee_orx,bench_obs_pulse_ns,1.001
lychee_orx,bench_rate_switches,22
lychee_orx,bench_repeated_samples,0
lychee_orx,cell_area_um2,10587.5
lychee_orx,core_area_um2,31728.4
lychee_orx,core_power_mw,19.2652
lychee_orx,die_area_um2,33319.4
lychee_orx,die_aspect,1.5
lychee_orx,excepted_endpoints,12920
lychee_orx,exceptions,71
lychee_orx,fold_lane_cycles,77884
lychee_orx,hold_slack_ns,0.011568
lychee_orx,max_delays_ns,17.2145
lychee_orx,period_ns,1.111
lychee_orx,power_mw,47.2652
lychee_orx,setup_slack_ns,0.041409
lychee_orx,synth_cells,62448
lychee_orx,timed_endpoints,76044
lychee_orx,wire_length_um,381097
lychee_orx-freeze,bench_cycles,238963
lychee_orx-freeze,bench_fold_cycles,38942
lychee_orx-freeze,bench_lanes,2
lychee_orx-freeze,bench_lost_samples,0
lychee_orx-freeze,bench_obs_pulse_ns,1.001
lychee_orx-freeze,bench_rate_switches,22
lychee_orx-freeze,bench_repeated_samples,0
lychee_orx-freeze,cell_area_um2,10616.4
lychee_orx-freeze,core_area_um2,31728.4
lychee_orx-freeze,die_area_um2,33319.4
lychee_orx-freeze,die_aspect,1.5
lychee_orx-freeze,excepted_endpoints,12920
lychee_orx-freeze,exceptions,71
lychee_orx-freeze,fold_lane_cycles,77884
lychee_orx-freeze,hold_slack_ns,0.009387
lychee_orx-freeze,max_delays_ns,17.2145
lychee_orx-freeze,period_ns,1.111
lychee_orx-freeze,power_mw,63.7414
lychee_orx-freeze,setup_slack_ns,0.039459
lychee_orx-freeze,synth_cells,65033
lychee_orx-freeze,timed_endpoints,75990
lychee_orx-freeze,wire_length_um,389436
