tb/rel_ref_pkg.sv
tb/rel_fix_ref_pkg.sv
tb/rel_fix_slice_agent.sv
tb/rel_tile_fix_tb.sv
