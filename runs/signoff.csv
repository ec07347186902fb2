name,figure,value
l2p_bank,bench_cow_writes_per_kcycle,110
l2p_bank,bench_hit_latency_cycles,12
l2p_bank,bench_lookups_per_kcycle,571
l2p_bank,bench_refill_cycles,285
l2p_bank,cell_area_um2,15648.2
l2p_bank,core_area_um2,37270.7
l2p_bank,die_area_um2,38160.9
l2p_bank,excepted_endpoints,0
l2p_bank,exceptions,2
l2p_bank,hold_slack_ns,0.024632
l2p_bank,period_ns,0.869
l2p_bank,power_mw,90.623
l2p_bank,setup_slack_ns,0.003489
l2p_bank,synth_cells,70370
l2p_bank,timed_endpoints,90208
l2p_bank,wire_length_um,931387
