include = "signoff/padauk_rel.limits.toml"
design = "design.json"
related_clocks = [["clk_core", "clk_cfg"]]

[files]
synth = "build/padauk_rel/synth/synth.v"
def = "build/padauk_rel/final.def"
gds = "build/padauk_rel/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/padauk_rel_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/padauk_rel_shift.sdc"]

[[macro]]
name = "rel_tile"
lef = "build/rel_tile/views/rel_tile.lef"
gds = "build/rel_tile/final.gds"
lib = { slow = "build/rel_tile/views/rel_tile_slow.lib", typical = "build/rel_tile/views/rel_tile_typical.lib", fast = "build/rel_tile/views/rel_tile_fast.lib" }

# Ports that the limits leave open: the clocks' driver, the resets, the scan
# ports in functional mode, and every port in shift mode at the functional
# budgets
[[timing.port]]
name = "clk_*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "rst_core_n"
modes = ["func", "shift"]
input_ns = [0.0, 0.280]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "rst_cfg_n"
modes = ["func", "shift"]
input_ns = [0.0, 0.600]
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
name = "rel_*"
modes = ["shift"]
input_ns = [0.0, 0.280]
output_ns = [0.0, 0.280]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "swp_*"
modes = ["shift"]
input_ns = [0.0, 0.280]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "dgc_*"
modes = ["shift"]
output_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "wbk_*"
modes = ["shift"]
input_ns = [0.0, 0.270]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "fab_*"
modes = ["shift"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "prb_*"
modes = ["shift"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "axi_*"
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

[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "reset pins, asserted at any time"
