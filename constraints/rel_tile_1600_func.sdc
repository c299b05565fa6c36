# Tile, functional mode, 1.6 GHz grade
source constraints/rel_tile_grade_1600.sdc
create_clock -name clk_core -period $core_period [get_ports clk_core]

# scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]

# the tester samples no scan output in functional mode, so the scan ports
# get all but 10 ps of the period there
set scan_budget 10

source constraints/rel_tile_common.sdc
