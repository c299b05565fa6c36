# Metal change: database, netlist and parasitics of the spliced DEF

source flow/common.tcl
set design padauk_rel
read_kit_corners
read_lef $build/rel_tile/views/rel_tile.lef
read_liberty -corner slow $build/rel_tile/views/rel_tile_slow.lib
read_liberty -corner fast $build/rel_tile/views/rel_tile_fast.lib
set out $::env(OUT)
read_def $out/final.def
set_wires
write_db $out/final.odb
write_verilog $out/final.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
