name,figure,value
leg_matcher,bench_cycles,12788
leg_matcher,bench_evals_per_kcycle,970
leg_matcher,bench_grant_latency_cycles,14
leg_matcher,cell_area_um2,11328.3
leg_matcher,core_area_um2,29627
leg_matcher,die_area_um2,30560.7
leg_matcher,excepted_endpoints,8
leg_matcher,exceptions,6
leg_matcher,hold_slack_ns,0.011481
leg_matcher,max_delays_ns,1.111
leg_matcher,period_ns,1.111
leg_matcher,power_mw,43.647
leg_matcher,setup_slack_ns,0.063876
leg_matcher,synth_cells,68132
leg_matcher,timed_endpoints,57956
leg_matcher,wire_length_um,566949
leg_matcher_4lane,bench_cycles,13464
leg_matcher_4lane,bench_evals_per_kcycle,972
leg_matcher_4lane,bench_grant_latency_cycles,13
leg_matcher_4lane,cell_area_um2,12554.1
leg_matcher_4lane,core_area_um2,36748.9
leg_matcher_4lane,die_area_um2,37788.7
leg_matcher_4lane,excepted_endpoints,8
leg_matcher_4lane,exceptions,6
leg_matcher_4lane,hold_slack_ns,0.008505
leg_matcher_4lane,max_delays_ns,1.111
leg_matcher_4lane,period_ns,1.111
leg_matcher_4lane,power_mw,58.7723
leg_matcher_4lane,setup_slack_ns,0.053057
leg_matcher_4lane,synth_cells,74633
leg_matcher_4lane,timed_endpoints,65366
leg_matcher_4lane,wire_length_um,626901
leg_matcher_4lane_1g,bench_cycles,50806
leg_matcher_4lane_1g,bench_evals_per_kcycle,983
leg_matcher_4lane_1g,bench_grant_latency_cycles,13
leg_matcher_4lane_1g,cell_area_um2,12647.8
leg_matcher_4lane_1g,core_area_um2,36748.9
leg_matcher_4lane_1g,die_area_um2,37788.7
leg_matcher_4lane_1g,excepted_endpoints,8
leg_matcher_4lane_1g,exceptions,6
leg_matcher_4lane_1g,hold_slack_ns,0.005307
leg_matcher_4lane_1g,max_delays_ns,1
leg_matcher_4lane_1g,period_ns,1
leg_matcher_4lane_1g,power_mw,64.4141
leg_matcher_4lane_1g,setup_slack_ns,0.020098
leg_matcher_4lane_1g,synth_cells,75165
leg_matcher_4lane_1g,timed_endpoints,65362
leg_matcher_4lane_1g,wire_length_um,639645
leg_matcher_4lane_eco,bench_cycles,50806
leg_matcher_4lane_eco,bench_evals_per_kcycle,983
leg_matcher_4lane_eco,bench_grant_latency_cycles,13
leg_matcher_4lane_eco,cell_area_um2,12550.9
leg_matcher_4lane_eco,core_area_um2,36748.9
leg_matcher_4lane_eco,die_area_um2,37788.7
leg_matcher_4lane_eco,excepted_endpoints,8
leg_matcher_4lane_eco,exceptions,6
leg_matcher_4lane_eco,hold_slack_ns,0.007371
leg_matcher_4lane_eco,max_delays_ns,1.111
leg_matcher_4lane_eco,period_ns,1.111
leg_matcher_4lane_eco,power_mw,58.7741
leg_matcher_4lane_eco,setup_slack_ns,0.080611
leg_matcher_4lane_eco,synth_cells,74932
leg_matcher_4lane_eco,timed_endpoints,65362
leg_matcher_4lane_eco,wire_length_um,632009
leg_matcher_eco,bench_cycles,12788
leg_matcher_eco,bench_evals_per_kcycle,970
leg_matcher_eco,bench_grant_latency_cycles,14
leg_matcher_eco,cell_area_um2,11330.2
leg_matcher_eco,core_area_um2,29627
leg_matcher_eco,die_area_um2,30560.7
leg_matcher_eco,excepted_endpoints,8
leg_matcher_eco,exceptions,6
leg_matcher_eco,hold_slack_ns,0.013585
leg_matcher_eco,max_delays_ns,1.111
leg_matcher_eco,period_ns,1.111
leg_matcher_eco,power_mw,43.7966
leg_matcher_eco,setup_slack_ns,0.059288
leg_matcher_eco,synth_cells,68132
leg_matcher_eco,timed_endpoints,57956
leg_matcher_eco,wire_length_um,566992
leg_matcher_eco2,bench_cycles,48252
leg_matcher_eco2,bench_evals_per_kcycle,975
leg_matcher_eco2,bench_grant_latency_cycles,14
leg_matcher_eco2,cell_area_um2,11019
leg_matcher_eco2,core_area_um2,29627
leg_matcher_eco2,die_area_um2,30560.7
leg_matcher_eco2,excepted_endpoints,8
leg_matcher_eco2,exceptions,6
leg_matcher_eco2,hold_slack_ns,0.007878
leg_matcher_eco2,max_delays_ns,1.111
leg_matcher_eco2,period_ns,1.111
leg_matcher_eco2,power_mw,43.3943
leg_matcher_eco2,setup_slack_ns,0.072681
leg_matcher_eco2,synth_cells,68446
leg_matcher_eco2,timed_endpoints,57952
leg_matcher_eco2,wire_length_um,569109
