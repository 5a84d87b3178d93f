name,figure,value
lychee_orx,bench_cycles,238963
lychee_orx,bench_fold_cycles,38943
lychee_orx,bench_lanes,2
lychee_orx,bench_lost_samples,0
lychee_orx,bench_obs_pulse_ns,1.001
lychee_orx,bench_rate_switches,22
lychee_orx,bench_repeated_samples,0
lychee_orx,cell_area_um2,10670.9
lychee_orx,core_area_um2,31728.4
lychee_orx,die_area_um2,33319.4
lychee_orx,excepted_endpoints,5070
lychee_orx,exceptions,54
lychee_orx,fold_lane_cycles,77886
lychee_orx,hold_slack_ns,0.002651
lychee_orx,max_delays_ns,17.2145
lychee_orx,period_ns,1.111
lychee_orx,power_mw,63.7759
lychee_orx,setup_slack_ns,0.036943
lychee_orx,synth_cells,64797
lychee_orx,timed_endpoints,75995
lychee_orx,wire_length_um,387094
