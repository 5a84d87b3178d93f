name,figure,value
lychee_orx,bench_cycles,238963
lychee_orx,bench_fold_cycles,38942
lychee_orx,bench_lanes,2
lychee_orx,bench_lost_samples,0
lychee_orx,bench_obs_pulse_ns,1.001
lychee_orx,bench_rate_switches,22
lychee_orx,bench_repeated_samples,0
lychee_orx,cell_area_um2,10546.5
lychee_orx,core_area_um2,31728.4
lychee_orx,core_power_mw,19.1913
lychee_orx,die_area_um2,33319.4
lychee_orx,die_aspect,1.5
lychee_orx,excepted_endpoints,12932
lychee_orx,exceptions,71
lychee_orx,fold_lane_cycles,77884
lychee_orx,hold_slack_ns,0.006092
lychee_orx,max_delays_ns,17.2145
lychee_orx,period_ns,1.111
lychee_orx,power_mw,47.1913
lychee_orx,setup_slack_ns,0.139136
lychee_orx,synth_cells,63592
lychee_orx,timed_endpoints,76077
lychee_orx,wire_length_um,382133
lychee_orx_1g,bench_cycles,239073
lychee_orx_1g,bench_fold_cycles,38942
lychee_orx_1g,bench_lanes,2
lychee_orx_1g,bench_lost_samples,0
lychee_orx_1g,bench_obs_pulse_ns,1.001
lychee_orx_1g,bench_rate_switches,22
lychee_orx_1g,bench_repeated_samples,0
lychee_orx_1g,cell_area_um2,10546.5
lychee_orx_1g,core_area_um2,31728.4
lychee_orx_1g,core_power_mw,21.086
lychee_orx_1g,die_area_um2,33319.4
lychee_orx_1g,die_aspect,1.5
lychee_orx_1g,excepted_endpoints,12932
lychee_orx_1g,exceptions,71
lychee_orx_1g,fold_lane_cycles,77884
lychee_orx_1g,hold_slack_ns,0.006092
lychee_orx_1g,max_delays_ns,17.1035
lychee_orx_1g,period_ns,1
lychee_orx_1g,power_mw,49.086
lychee_orx_1g,setup_slack_ns,0.031466
lychee_orx_1g,synth_cells,63592
lychee_orx_1g,timed_endpoints,76077
lychee_orx_1g,wire_length_um,382133
lychee_orx_l4,bench_cycles,122251
lychee_orx_l4,bench_fold_cycles,19490
lychee_orx_l4,bench_lanes,4
lychee_orx_l4,bench_lost_samples,0
lychee_orx_l4,bench_obs_pulse_ns,1.001
lychee_orx_l4,bench_rate_switches,22
lychee_orx_l4,bench_repeated_samples,0
lychee_orx_l4,cell_area_um2,12019.5
lychee_orx_l4,core_area_um2,34749.4
lychee_orx_l4,core_power_mw,24.1896
lychee_orx_l4,die_area_um2,36414.1
lychee_orx_l4,die_aspect,1.50556
lychee_orx_l4,excepted_endpoints,12932
lychee_orx_l4,exceptions,71
lychee_orx_l4,fold_lane_cycles,77960
lychee_orx_l4,hold_slack_ns,0.00881
lychee_orx_l4,max_delays_ns,17.2145
lychee_orx_l4,period_ns,1.111
lychee_orx_l4,power_mw,52.1896
lychee_orx_l4,setup_slack_ns,0.016355
lychee_orx_l4,synth_cells,72881
lychee_orx_l4,timed_endpoints,84609
lychee_orx_l4,wire_length_um,428344
