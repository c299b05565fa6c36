# Block routing: signals on M2 to M7 (only M7 crosses the tiles), repair on
# the global routes, antennas, detailed route, fill and extraction

source flow/common.tcl
set design padauk_rel
read_kit_corners
read_lef $build/rel_tile/views/rel_tile.lef
read_liberty -corner slow $build/rel_tile/views/rel_tile_slow.lib
read_liberty -corner fast $build/rel_tile/views/rel_tile_fast.lib
read_db $build/padauk_rel/3_cts.odb
set ::clock_tree_built 1
set ::flow_port_margin $top_port_margin
set ::flow_north_shift $top_north_shift
set ::flow_change_margin $top_change_margin
read_sdc [layout_sdc padauk_rel]
set_wires
set_repair_cells

set_routing_layers -signal M2-$top_max_layer -clock M2-$top_max_layer
global_route -congestion_iterations 50 -congestion_report_file $build/padauk_rel/reports/4_congestion.rpt
estimate_parasitics -global_routing

# no repair_design here: over the tiles it reads most nets as too long for
# their neighbours' switching and buffers 35,000 of them (70,000 buffers,
# more than the rows hold)

global_route -start_incremental
# setup only: hold is repaired on the extracted routes (eco.tcl); repaired
# here, on global routes, it misjudged the north band's clock and padded
# outputs that met hold by 20 ps with 100 ps of delay cells
repair_timing -setup -setup_margin $top_setup_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage 4_global_route

repair_antennas
detailed_route -output_drc $build/padauk_rel/reports/4_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_max_layer
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
check_placement

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
save_stage 4_route
write_verilog $build/padauk_rel/4_route.v
write_spef $build/padauk_rel/4_route.spef
report_stage 4_route
