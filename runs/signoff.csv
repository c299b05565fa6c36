name,figure,value
rel_tile,bench_sweep_latency_max_cycles,7
rel_tile,bench_sweep_latency_min_cycles,7
rel_tile,bench_virus_commands_per_cycle,4
rel_tile,bench_virus_tokens_per_cycle,0.0187
rel_tile,cell_area_um2,4604.9
rel_tile,core_area_um2,6714.26
rel_tile,die_area_um2,7093.58
rel_tile,excepted_endpoints,0
rel_tile,exceptions,2
rel_tile,hold_slack_ns,0.008929
rel_tile,period_ns,0.6667
rel_tile,power_mw,13.4576
rel_tile,setup_slack_ns,0.024534
rel_tile,sweep_latency_spread_cycles,0
rel_tile,synth_cells,31097
rel_tile,timed_endpoints,22398
rel_tile,wire_length_um,226629
