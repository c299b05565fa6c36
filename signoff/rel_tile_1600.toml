# rel_tile at the 1.6 GHz grade: the same build files as rel_tile.toml
include = "signoff/rel_tile_1600.limits.toml"
design = "designs/rel_tile_1600.json"

[files]
synth = "build/rel_tile/synth/synth.v"
def = "build/rel_tile/final.def"
gds = "build/rel_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rel_tile_1600_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rel_tile_1600_shift.sdc"]

# Port budgets of the tile at the 1.6 GHz grade, derived from the block's in
# the specification: the block's west and east budgets plus 10 ps for the
# stub and the clock offset, 60% of the period (375 ps) for the band side,
# registered at both ends
[[timing.port]]
name = "clk_core"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "rel_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.273]
output_ns = [0.0, 0.273]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "swp_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.273]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "dgc_*"
modes = ["func", "shift"]
output_ns = [0.0, 0.292]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "wbk_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.264]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "tok_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "stat_*"
modes = ["func", "shift"]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "rst_sync_n"
modes = ["func", "shift"]
input_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.010]
output_ns = [0.0, 0.010]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[power]
workload = "test=virus"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"
