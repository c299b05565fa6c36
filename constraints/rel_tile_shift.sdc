# Tile, scan shift mode at 200 MHz
create_clock -name clk_core -period 5000 [get_ports clk_core]

# the chains shift
set_case_analysis 1 [get_ports scan_en]

source constraints/rel_tile_common.sdc
