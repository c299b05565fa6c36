include = "signoff/rel_tile.limits.toml"
design = "designs/rel_tile.json"

[files]
synth = "build/rel_tile/synth/synth.v"
def = "build/rel_tile/final.def"
gds = "build/rel_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rel_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rel_tile_shift.sdc"]

[power]
workload = "test=virus"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"
