tb/rel_ref_pkg.sv
tb/rel_slice_agent.sv
tb/padauk_rel_tb.sv
