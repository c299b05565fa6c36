rtl/rel_pkg.sv
rtl/rel_clock_gate.sv
rtl/rel_release_table.sv
rtl/rel_match_array.sv
rtl/rel_oldest_select.sv
rtl/rel_compact.sv
rtl/rel_replay_record.sv
rtl/rel_command_out.sv
rtl/rel_tile.sv
