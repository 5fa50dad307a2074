name,figure,value
sncp,bench_egress_latency_cycles,7
sncp,bench_words_per_kcycle,1000
sncp,cell_area_um2,23297.1
sncp,core_area_um2,72779.6
sncp,die_area_um2,75162.8
sncp,excepted_endpoints,202
sncp,exceptions,14
sncp,hold_slack_ns,0.015464
sncp,max_delays_ns,0.941
sncp,period_ns,0.941
sncp,power_mw,119.348
sncp,setup_slack_ns,0.018649
sncp,synth_cells,126635
sncp,timed_endpoints,114094
sncp,wire_length_um,1.75001e+06
