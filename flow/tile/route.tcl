# Tile routing on M2 to M6: global route with timing repair on its wires,
# antenna repair, detailed route, fill, then extraction and the routed
# netlist and parasitics

source flow/common.tcl
set design rel_tile
read_kit_corners
read_db $build/rel_tile/3_cts.odb
set ::clock_tree_built 1
read_sdc [layout_sdc rel_tile]
set_wires
set_repair_cells

set_routing_layers -signal M2-$tile_max_layer -clock M2-$tile_max_layer
global_route -congestion_iterations 50 -congestion_report_file $build/rel_tile/reports/4_congestion.rpt
estimate_parasitics -global_routing

# repair on the global routes, which see the wires that placement did not
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $tile_setup_margin
repair_timing -hold -hold_margin $tile_hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage 4_global_route

repair_antennas
detailed_route -output_drc $build/rel_tile/reports/4_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $tile_max_layer
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
check_placement

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
save_stage 4_route
write_verilog $build/rel_tile/4_route.v
write_spef $build/rel_tile/4_route.spef
report_stage 4_route
