# Block clock trees: clk_core from the band to the tiles' clock pins, whose
# views give their insertion delay as sink delay, and to the top's registers;
# clk_cfg to the register block. Then the budgets against the trees and
# setup and hold repair at both corners. The tree is built for balance
# alone (-no_timing): built for timing it clocked the north end band 230 ps
# after the band, to the loss of every path from the north interface to the
# band (-130 ps).

source flow/common.tcl
set design padauk_rel
read_kit_corners
read_lef $build/rel_tile/views/rel_tile.lef
read_liberty -corner slow $build/rel_tile/views/rel_tile_slow.lib
read_liberty -corner fast $build/rel_tile/views/rel_tile_fast.lib
read_db $build/padauk_rel/2_place.odb
read_sdc constraints/padauk_rel_func.sdc
set_wires
set_repair_cells

clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew $top_clock_skew -no_timing

set ::clock_tree_built 1
read_sdc constraints/padauk_rel_func.sdc
estimate_parasitics -placement

repair_timing -setup -setup_margin $top_setup_margin
repair_timing -hold -hold_margin $top_hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

save_stage 3_cts
report_stage 3_cts
report_clock_skew > $build/padauk_rel/reports/3_cts.skew.rpt
report_clock_latency > $build/padauk_rel/reports/3_cts.latency.rpt
