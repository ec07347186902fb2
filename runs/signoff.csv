name,figure,value
l2p,bench_cow_count_hit_pct,82.4
l2p,bench_cow_node_hit_pct,90
l2p,bench_cow_probes,2
l2p,bench_cow_refill_cycles,291
l2p,bench_cow_writes_per_kcycle,303
l2p,bench_hit_latency_cycles,12
l2p,bench_lookup_node_hit_pct,90
l2p,bench_lookup_probes,2
l2p,bench_lookup_refill_cycles,291
l2p,bench_lookups_per_kcycle,1000
l2p,bench_stress_cow_writes_per_kcycle,152
l2p,bench_stress_lookups_per_kcycle,771
l2p,bench_stress_refill_cycles,285
l2p,cell_area_um2,16152
l2p,core_area_um2,299392
l2p,die_area_um2,304365
l2p,excepted_endpoints,364
l2p,exceptions,18
l2p,hold_slack_ns,0.011853
l2p,max_delays_ns,7.119
l2p,period_ns,0.869
l2p,power_mw,507.069
l2p,setup_slack_ns,0.012619
l2p,synth_cells,56836
l2p,timed_endpoints,121682
l2p,wire_length_um,1.67464e+06
l2p-eco,bench_cow_count_hit_pct,82.5
l2p-eco,bench_cow_node_hit_pct,89.8
l2p-eco,bench_cow_probes,2
l2p-eco,bench_cow_refill_cycles,291
l2p-eco,bench_cow_writes_per_kcycle,181
l2p-eco,bench_hit_latency_cycles,12
l2p-eco,bench_lookup_node_hit_pct,90
l2p-eco,bench_lookup_probes,2
l2p-eco,bench_lookup_refill_cycles,291
l2p-eco,bench_lookups_per_kcycle,803
l2p-eco,bench_stress_cow_writes_per_kcycle,108
l2p-eco,bench_stress_lookups_per_kcycle,564
l2p-eco,bench_stress_refill_cycles,285
l2p-eco,cell_area_um2,15251.1
l2p-eco,core_area_um2,249425
l2p-eco,die_area_um2,253958
l2p-eco,excepted_endpoints,348
l2p-eco,exceptions,19
l2p-eco,hold_slack_ns,0.012082
l2p-eco,max_delays_ns,7.119
l2p-eco,period_ns,0.869
l2p-eco,power_mw,476.404
l2p-eco,setup_slack_ns,0.009269
l2p-eco,synth_cells,99172
l2p-eco,timed_endpoints,97666
l2p-eco,wire_length_um,1.50059e+06
l2p_bank,bench_hit_latency_cycles,12
l2p_bank,bench_stress_cow_writes_per_kcycle,152
l2p_bank,bench_stress_lookups_per_kcycle,771
l2p_bank,bench_stress_refill_cycles,285
l2p_bank,cell_area_um2,20739.7
l2p_bank,core_area_um2,47038.6
l2p_bank,die_area_um2,48037
l2p_bank,excepted_endpoints,0
l2p_bank,exceptions,1
l2p_bank,hold_slack_ns,0.014667
l2p_bank,period_ns,0.869
l2p_bank,power_mw,97.6202
l2p_bank,setup_slack_ns,0.028011
l2p_bank,synth_cells,93371
l2p_bank,timed_endpoints,145218
l2p_bank,wire_length_um,1.25905e+06
l2p_bank-eco,bench_hit_latency_cycles,12
l2p_bank-eco,bench_stress_cow_writes_per_kcycle,152
l2p_bank-eco,bench_stress_lookups_per_kcycle,783
l2p_bank-eco,bench_stress_refill_cycles,285
l2p_bank-eco,cell_area_um2,19528.5
l2p_bank-eco,core_area_um2,44747.8
l2p_bank-eco,die_area_um2,45722.9
l2p_bank-eco,excepted_endpoints,0
l2p_bank-eco,exceptions,2
l2p_bank-eco,hold_slack_ns,0.025038
l2p_bank-eco,period_ns,0.869
l2p_bank-eco,power_mw,97.114
l2p_bank-eco,setup_slack_ns,0.005428
l2p_bank-eco,synth_cells,122306
l2p_bank-eco,timed_endpoints,111394
l2p_bank-eco,wire_length_um,1.18338e+06
