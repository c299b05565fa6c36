# Tile, functional mode
create_clock -name clk_core -period 666.7 [get_ports clk_core]

# scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]

# the chains are still in functional mode, with a budget like that of the band ports
set scan_budget 200

source constraints/rel_tile_common.sdc
