name,figure,value
sncp,bench_egress_latency_cycles,7
sncp,bench_words_per_kcycle,1000
sncp,cell_area_um2,23278
sncp,core_area_um2,72779.6
sncp,die_area_um2,75162.8
sncp,excepted_endpoints,202
sncp,exceptions,14
sncp,hold_slack_ns,0.011978
sncp,max_delays_ns,0.941
sncp,period_ns,0.941
sncp,power_mw,120.279
sncp,setup_slack_ns,0.015206
sncp,synth_cells,127598
sncp,timed_endpoints,113692
sncp,wire_length_um,1.90952e+06
