# Tile, 1.6 GHz grade: the clock period and the port budgets, in ps. The
# block's west and east budgets keep their share of the period (rounded up
# to the ps), and the tile's are those plus 10 ps as at 1.5 GHz; the band
# side keeps its 60% of the period.
set core_period 625
set west_budget 273
set east_out_budget 292
set east_in_budget 264
set band_budget 375
