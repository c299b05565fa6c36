# Tile, 1.5 GHz grade: the clock period and the port budgets, in ps. The
# budgets are the block's west and east ones plus 10 ps for the stub from
# the block's pin and the clock offset between the levels; the band side
# gets 60% of the period, registered at both ends.
set core_period 666.7
set west_budget 290
set east_out_budget 310
set east_in_budget 280
set band_budget 400
