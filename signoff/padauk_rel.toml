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
