# Padauk-REL block top after the metal-only probe order change, 1.5 GHz grade:
# the limits of the block top, from the specification
kind = "block"
kit = "asap7"
cells = 64000

# Clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.6667
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 1.3334
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

# West edge: release requests and sweep beats
[[timing.port]]
name = "rel_*"
modes = ["func"]
input_ns = [0.0, 0.280]
output_ns = [0.0, 0.280]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "swp_*"
modes = ["func"]
input_ns = [0.0, 0.280]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# East edge: downgrade commands and writeback acknowledgements
[[timing.port]]
name = "dgc_*"
modes = ["func"]
output_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "wbk_*"
modes = ["func"]
input_ns = [0.0, 0.270]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# North edge: fabric flush and probes, at the die-to-die edge
[[timing.port]]
name = "fab_*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "prb_*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# South edge: register port on clk_cfg, and test
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# Static IR drop within 3% per rail at 1.25 times power-virus power. The drops of
# the two levels add, so at 1x power the tile takes 0.4% and the top 2.0% (2.4% in all).
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Power virus and latency, from the bench's FIGURE lines
[[goal]]
figure = "bench_virus_commands_per_cycle"
min = 32.0

[[goal]]
figure = "bench_sweep_latency_max_cycles"
max = 7

[[goal]]
figure = "sweep_latency_spread_cycles"
value = "bench_sweep_latency_max_cycles - bench_sweep_latency_min_cycles"
max = 0

# Outline at RTL freeze: eight tiles in one column, the band between tiles
# 3 and 4, channels and end bands under 10 um (125.28 x 578.88 um)
[[goal]]
figure = "die_area_um2"
max = 72523.0
