name,figure,value
padauk_rel,bench_sweep_latency_max_cycles,7
padauk_rel,bench_sweep_latency_min_cycles,7
padauk_rel,bench_virus_commands_per_cycle,32
padauk_rel,bench_virus_tokens_per_cycle,0.165
padauk_rel,cell_area_um2,5861.82
padauk_rel,core_area_um2,72522.1
padauk_rel,die_area_um2,72522.1
padauk_rel,excepted_endpoints,0
padauk_rel,exceptions,2
padauk_rel,hold_slack_ns,0.005838
padauk_rel,period_ns,0.6667
padauk_rel,power_mw,122.943
padauk_rel,setup_slack_ns,0.047026
padauk_rel,sweep_latency_spread_cycles,0
padauk_rel,synth_cells,20444
padauk_rel,timed_endpoints,40696
padauk_rel,wire_length_um,394342
padauk_rel_1600,bench_sweep_latency_max_cycles,7
padauk_rel_1600,bench_sweep_latency_min_cycles,7
padauk_rel_1600,bench_virus_commands_per_cycle,32
padauk_rel_1600,bench_virus_tokens_per_cycle,0.165
padauk_rel_1600,cell_area_um2,5861.82
padauk_rel_1600,core_area_um2,72522.1
padauk_rel_1600,die_area_um2,72522.1
padauk_rel_1600,excepted_endpoints,0
padauk_rel_1600,exceptions,2
padauk_rel_1600,hold_slack_ns,0.005838
padauk_rel_1600,period_ns,0.625
padauk_rel_1600,power_mw,130.734
padauk_rel_1600,setup_slack_ns,0.005459
padauk_rel_1600,sweep_latency_spread_cycles,0
padauk_rel_1600,synth_cells,20444
padauk_rel_1600,timed_endpoints,40696
padauk_rel_1600,wire_length_um,394342
rel_tile,bench_sweep_latency_max_cycles,7
rel_tile,bench_sweep_latency_min_cycles,7
rel_tile,bench_virus_commands_per_cycle,4
rel_tile,bench_virus_tokens_per_cycle,0.0187
rel_tile,cell_area_um2,4685.91
rel_tile,core_area_um2,6698.52
rel_tile,die_area_um2,7077.25
rel_tile,excepted_endpoints,0
rel_tile,exceptions,2
rel_tile,hold_slack_ns,0.004356
rel_tile,period_ns,0.6667
rel_tile,power_mw,13.4767
rel_tile,setup_slack_ns,0.04522
rel_tile,sweep_latency_spread_cycles,0
rel_tile,synth_cells,31754
rel_tile,timed_endpoints,22422
rel_tile,wire_length_um,234858
rel_tile_1600,bench_sweep_latency_max_cycles,7
rel_tile_1600,bench_sweep_latency_min_cycles,7
rel_tile_1600,bench_virus_commands_per_cycle,4
rel_tile_1600,bench_virus_tokens_per_cycle,0.0187
rel_tile_1600,cell_area_um2,4685.91
rel_tile_1600,core_area_um2,6698.52
rel_tile_1600,die_area_um2,7077.25
rel_tile_1600,excepted_endpoints,0
rel_tile_1600,exceptions,2
rel_tile_1600,hold_slack_ns,0.004356
rel_tile_1600,period_ns,0.625
rel_tile_1600,power_mw,14.3307
rel_tile_1600,setup_slack_ns,0.024769
rel_tile_1600,sweep_latency_spread_cycles,0
rel_tile_1600,synth_cells,31754
rel_tile_1600,timed_endpoints,22422
rel_tile_1600,wire_length_um,234858
