# Block, 1.6 GHz grade: the clock periods and the port budgets, in ps, as the
# specification gives them. West, east and south face logic on the same
# clocks and keep their share of the period, rounded up to the ps; north is
# wire and die-to-die edge delay, which does not scale.
set core_period 625
set cfg_period 1250
set west_budget 263
set east_out_budget 282
set east_in_budget 254
set north_budget 360
set south_budget 563
