tb/rel_ref_pkg.sv
tb/rel_slice_agent.sv
tb/rel_tile_tb.sv
