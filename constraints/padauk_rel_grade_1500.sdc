# Block, 1.5 GHz grade: the clock periods and the port budgets, in ps, as the
# specification gives them
set core_period 666.7
set cfg_period 1333.4
set west_budget 280
set east_out_budget 300
set east_in_budget 270
set north_budget 360
set south_budget 600
