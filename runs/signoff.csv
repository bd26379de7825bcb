name,figure,value
leg_matcher,bench_cycles,12788
leg_matcher,bench_evals_per_kcycle,970
leg_matcher,bench_grant_latency_cycles,14
leg_matcher,cell_area_um2,12314.4
leg_matcher,core_area_um2,29627
leg_matcher,die_area_um2,30560.7
leg_matcher,excepted_endpoints,8
leg_matcher,exceptions,6
leg_matcher,hold_slack_ns,0.016602
leg_matcher,max_delays_ns,1.111
leg_matcher,period_ns,1.111
leg_matcher,power_mw,43.8129
leg_matcher,setup_slack_ns,0.057601
leg_matcher,synth_cells,68132
leg_matcher,timed_endpoints,57956
leg_matcher,wire_length_um,568665
