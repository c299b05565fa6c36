# Padauk-REL slice-engine tile, 1.6 GHz grade: limits from the specification
# (clk_core a quarter of a 6.4 Gb/s HBM pin rate; everything else as the 1.5 GHz grade)
kind = "block"
kit = "asap7"
cells = 65000

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.625
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

# Static IR drop within 3% per rail at 1.25 times power-virus power. The drops of
# the two levels add, so at 1x power the tile takes 0.4% and the top 2.0% (2.4% in all).
[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[goal]]
figure = "bench_virus_commands_per_cycle"
min = 4.0

[[goal]]
figure = "bench_sweep_latency_max_cycles"
max = 7

[[goal]]
figure = "sweep_latency_spread_cycles"
value = "bench_sweep_latency_max_cycles - bench_sweep_latency_min_cycles"
max = 0

# Outline at RTL freeze: the core holds the synthesized cells at 62%
# utilization, twice as wide as high (117.018 x 60.48 um)
[[goal]]
figure = "die_area_um2"
max = 7078.0
