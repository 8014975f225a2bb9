name,figure,value
vidalia_rcu,bench_checkpoint_random_rate,2.407
vidalia_rcu,bench_checkpoint_rate,4
vidalia_rcu,bench_mbist_cycles,5133
vidalia_rcu,bench_verdict_latency,6
vidalia_rcu,bench_verify_rate,4
vidalia_rcu,cell_area_um2,18724.1
vidalia_rcu,core_area_um2,45501.7
vidalia_rcu,die_area_um2,47786.9
vidalia_rcu,excepted_endpoints,5254
vidalia_rcu,exceptions,17
vidalia_rcu,hold_slack_ns,0.007095
vidalia_rcu,max_delays_ns,12.714
vidalia_rcu,period_ns,0.714
vidalia_rcu,power_mw,284.727
vidalia_rcu,setup_slack_ns,0.014295
vidalia_rcu,synth_cells,90319
vidalia_rcu,timed_endpoints,172140
vidalia_rcu,wire_length_um,1.24216e+06
vidalia_rcu_eco,bench_checkpoint_random_rate,2.407
vidalia_rcu_eco,bench_checkpoint_rate,4
vidalia_rcu_eco,bench_mbist_cycles,5133
vidalia_rcu_eco,bench_verdict_latency,6
vidalia_rcu_eco,bench_verify_rate,4
vidalia_rcu_eco,cell_area_um2,18561.9
vidalia_rcu_eco,core_area_um2,45501.7
vidalia_rcu_eco,die_area_um2,47786.9
vidalia_rcu_eco,excepted_endpoints,5226
vidalia_rcu_eco,exceptions,17
vidalia_rcu_eco,hold_slack_ns,0.007067
vidalia_rcu_eco,max_delays_ns,12.714
vidalia_rcu_eco,period_ns,0.714
vidalia_rcu_eco,power_mw,283.263
vidalia_rcu_eco,setup_slack_ns,0.01671
vidalia_rcu_eco,synth_cells,89973
vidalia_rcu_eco,timed_endpoints,171654
vidalia_rcu_eco,wire_length_um,1.2317e+06
