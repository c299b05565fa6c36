name,figure,value
padauk_rel,bench_sweep_latency_max_cycles,7
padauk_rel,bench_sweep_latency_min_cycles,7
padauk_rel,bench_virus_commands_per_cycle,32
padauk_rel,bench_virus_tokens_per_cycle,0.165
padauk_rel,cell_area_um2,5935.87
padauk_rel,core_area_um2,72522.1
padauk_rel,die_area_um2,72522.1
padauk_rel,excepted_endpoints,0
padauk_rel,exceptions,2
padauk_rel,hold_slack_ns,0.001961
padauk_rel,period_ns,0.6667
padauk_rel,power_mw,128.797
padauk_rel,setup_slack_ns,0.039576
padauk_rel,sweep_latency_spread_cycles,0
padauk_rel,synth_cells,21427
padauk_rel,timed_endpoints,41252
padauk_rel,wire_length_um,437712
padauk_rel_1600,bench_sweep_latency_max_cycles,7
padauk_rel_1600,bench_sweep_latency_min_cycles,7
padauk_rel_1600,bench_virus_commands_per_cycle,32
padauk_rel_1600,bench_virus_tokens_per_cycle,0.165
padauk_rel_1600,cell_area_um2,5935.87
padauk_rel_1600,core_area_um2,72522.1
padauk_rel_1600,die_area_um2,72522.1
padauk_rel_1600,excepted_endpoints,0
padauk_rel_1600,exceptions,2
padauk_rel_1600,hold_slack_ns,0.001961
padauk_rel_1600,period_ns,0.625
padauk_rel_1600,power_mw,136.957
padauk_rel_1600,setup_slack_ns,0.002793
padauk_rel_1600,sweep_latency_spread_cycles,0
padauk_rel_1600,synth_cells,21427
padauk_rel_1600,timed_endpoints,41252
padauk_rel_1600,wire_length_um,437712
padauk_rel_eco,bench_sweep_latency_max_cycles,7
padauk_rel_eco,bench_sweep_latency_min_cycles,7
padauk_rel_eco,bench_virus_commands_per_cycle,32
padauk_rel_eco,bench_virus_tokens_per_cycle,0.165
padauk_rel_eco,cell_area_um2,5936.45
padauk_rel_eco,core_area_um2,72522.1
padauk_rel_eco,die_area_um2,72522.1
padauk_rel_eco,excepted_endpoints,0
padauk_rel_eco,exceptions,2
padauk_rel_eco,hold_slack_ns,0.002106
padauk_rel_eco,period_ns,0.6667
padauk_rel_eco,power_mw,128.798
padauk_rel_eco,setup_slack_ns,0.036128
padauk_rel_eco,sweep_latency_spread_cycles,0
padauk_rel_eco,synth_cells,21498
padauk_rel_eco,timed_endpoints,41254
padauk_rel_eco,wire_length_um,440293
padauk_rel_eco_1600,bench_sweep_latency_max_cycles,7
padauk_rel_eco_1600,bench_sweep_latency_min_cycles,7
padauk_rel_eco_1600,bench_virus_commands_per_cycle,32
padauk_rel_eco_1600,bench_virus_tokens_per_cycle,0.165
padauk_rel_eco_1600,cell_area_um2,5936.45
padauk_rel_eco_1600,core_area_um2,72522.1
padauk_rel_eco_1600,die_area_um2,72522.1
padauk_rel_eco_1600,excepted_endpoints,0
padauk_rel_eco_1600,exceptions,2
padauk_rel_eco_1600,hold_slack_ns,0.002106
padauk_rel_eco_1600,period_ns,0.625
padauk_rel_eco_1600,power_mw,136.958
padauk_rel_eco_1600,setup_slack_ns,0.00446
padauk_rel_eco_1600,sweep_latency_spread_cycles,0
padauk_rel_eco_1600,synth_cells,21498
padauk_rel_eco_1600,timed_endpoints,41254
padauk_rel_eco_1600,wire_length_um,440293
rel_tile,bench_sweep_latency_max_cycles,7
rel_tile,bench_sweep_latency_min_cycles,7
rel_tile,bench_virus_commands_per_cycle,4
rel_tile,bench_virus_tokens_per_cycle,0.0187
rel_tile,cell_area_um2,4844.25
rel_tile,core_area_um2,6698.52
rel_tile,die_area_um2,7077.25
rel_tile,excepted_endpoints,0
rel_tile,exceptions,2
rel_tile,hold_slack_ns,0.003406
rel_tile,period_ns,0.6667
rel_tile,power_mw,14.1372
rel_tile,setup_slack_ns,0.039357
rel_tile,sweep_latency_spread_cycles,0
rel_tile,synth_cells,32389
rel_tile,timed_endpoints,23030
rel_tile,wire_length_um,234196
rel_tile_1600,bench_sweep_latency_max_cycles,7
rel_tile_1600,bench_sweep_latency_min_cycles,7
rel_tile_1600,bench_virus_commands_per_cycle,4
rel_tile_1600,bench_virus_tokens_per_cycle,0.0187
rel_tile_1600,cell_area_um2,4844.25
rel_tile_1600,core_area_um2,6698.52
rel_tile_1600,die_area_um2,7077.25
rel_tile_1600,excepted_endpoints,0
rel_tile_1600,exceptions,2
rel_tile_1600,hold_slack_ns,0.003406
rel_tile_1600,period_ns,0.625
rel_tile_1600,power_mw,15.0329
rel_tile_1600,setup_slack_ns,0.022657
rel_tile_1600,sweep_latency_spread_cycles,0
rel_tile_1600,synth_cells,32389
rel_tile_1600,timed_endpoints,23030
rel_tile_1600,wire_length_um,234196
