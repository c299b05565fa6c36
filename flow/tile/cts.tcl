# Tile clock tree: an LVT tree on M5 wires with bounded skew, then the port
# budgets against the tree's mean arrival, and setup and hold repair at both
# corners

source flow/common.tcl
set design rel_tile
read_kit_corners
read_db $build/rel_tile/2_place.odb
read_sdc [layout_sdc rel_tile]
set_wires
set_repair_cells

clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  {*}[router_options skew_bound $tile_clock_skew]
source flow/spares.tcl
hold_spare_flops

# the budgets follow the tree from here on
set ::clock_tree_built 1
read_sdc [layout_sdc rel_tile]
estimate_parasitics -placement

# hold margin for the flat timing at the top, where hold inside a tile came
# out a few ps worse than alone
repair_timing -setup -setup_margin $tile_setup_margin
repair_timing -hold -hold_margin $tile_hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

save_stage 3_cts
report_stage 3_cts
report_clock_skew > $build/rel_tile/reports/3_cts.skew.rpt
