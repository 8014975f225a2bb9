name,figure,value
vidalia_rcu,bench_checkpoint_random_rate,2.939
vidalia_rcu,bench_checkpoint_rate,4
vidalia_rcu,bench_mbist_cycles,5133
vidalia_rcu,bench_verdict_latency,6
vidalia_rcu,bench_verify_rate,8
vidalia_rcu,cell_area_um2,28956.3
vidalia_rcu,core_area_um2,67212.6
vidalia_rcu,die_area_um2,69984
vidalia_rcu,power_mw,509.074
vidalia_rcu,synth_cells,136446
vidalia_rcu,wire_length_um,1.74833e+06
