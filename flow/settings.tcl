# Flow settings by stage, shared by both levels

# Threads
set threads 8

# Placement
set tile_utilization 0.62
set tile_aspect 0.5
# the frozen core (specification, RTL freeze): the frozen RTL's cells at
# 62%, twice as wide as high
set tile_core_width 114.858
set tile_core_height 58.32
set place_density 0.64

# Routing layers
set tile_min_layer M2
set tile_max_layer M6
set top_max_layer M7

# Tile power grid
# M5 at twice the M6 density: the first routed tile dropped 0.50% (VDD)
# and 0.56% (VSS) at 5.4 um, over its 0.4% share
set tile_m5_pitch 2.7
set tile_m6_pitch 5.4

# Block floorplan
set top_stub 4.0
set top_utilization 0.60
set top_channel 4.32
# the column at the die's edge beside each tile for the buffers of the west
# and east ports (BUFx2, up to six a row)
set top_port_column 2.7
# rows end this far from the tiles (4 sites)
set top_row_halo 0.216
# the block's M5 straps lie in columns 5.4 um apart (a VDD and VSS pair,
# 0.24 to 0.55 um past each multiple of 5.4 um); tile pins on the band edge
# keep out of these columns, widened to this span
set top_m5_pitch 5.4
set top_m5_keepout {0.10 0.70}
# the south end band holds only the register port's and scan pins'
# buffers and repeaters
set top_end_band 4.32
# Channel heights above tiles 0 to 6 (the band stands above tile 3). The
# channel between tiles 5 and 6 holds the north link stage too: at 4.32 um
# its 263 registers overflowed the channel's horizontal tracks. The far
# channels give two rows each to it, so that the band keeps its 54 um.
set top_channels {3.78 3.78 3.78 0 4.32 8.64 3.78}
# the north end band holds the north interface (660 registers) and its ~290
# pins; at 6.48 um its west end overflowed in global routing
set top_north_band 8.64
# the frozen block height (specification, RTL freeze); the band takes
# what the tiles, channels and end bands leave of it
set top_die_height 578.88
# M7 and M8 straps twice as dense as at first, M8 and M9 straps at the
# widest the layers allow (2 um): the first routed block dropped 3.1% (VDD)
# and 3.6% (VSS) of its 2.0%
set top_m7_pitch 5.4
# M8 carries no signals: at 12.5 um the south end of tile 0 still dropped
# 2.07% on VSS
set top_m8_pitch 6.25
set top_m8_width 2.0
# a rail's M9 straps repeat every 6.25 um, which divides the bump pitch
# into eight, so that every bump column has the same straps under it
set top_m9_pitch 6.25
set top_m9_width 2.0

# Bumps: one array at 50 um pitch for both rails, 16 um pads kept inside
# the outline
set bump_pitch 50.0
set bump_pad 16.0
set top_place_density 0.65
set top_link_width 21.6
set top_north_gap 12.96

# Clock tree and repair
set tile_clock_skew 20
set tile_setup_margin 15
set tile_hold_margin 10
set top_clock_skew 30
set top_setup_margin 15
set top_hold_margin 5
# the south inputs close this far inside their budget, for the gap between
# the flow's timer and the sign-off's (the north inputs, held so, lost the
# delay cells that their hold at FF needs)
set top_port_margin 10
# the north inputs are timed this much earlier at both edges: the stages'
# timer read their setup 3 to 7 ps low and their hold 3 to 4 ps high
# against the sign-off's on one layout
set top_north_shift 4
# setup kept in hand at the registers that the metal change's gates feed,
# from the tree on: kept in placement, it drew the status registers that
# feed them toward the register port, 250 um from their sources (-134 ps)
set top_change_margin 40
# pins whose setup slack is ample (60 ps) get a delay cell up to this hold
# slack after repair: the scan inputs of the probe and token stores read
# 3.5 ps at FF by sign-off, 1.3 ps better than here
set top_hold_pad 10
# hold slack that the ECO stage's hold step aims at, by single-corner timing
set top_hold_target 5
# the ECO stage's setup recovery gives back hold cells on setup paths under
# this margin at SS (the north inputs' setup and hold share their first gates)
set top_setup_keep 5
# after the last slews the ECO stage gives LVT cells on setup paths under
# this slack at SS (by this timer) their SLVT twins. The sign-off's
# reading of the north inputs moves by up to 4 ps with the register that
# it takes as the budgets' reference (the one nearest the mean clock
# arrival), which differs between the base block and the metal change's.
set top_setup_lift 12
# and a register still under it may take its clock from a later leaf of
# its tree this near (um, leaf driver to register)
set top_skew_reach 30
# last, cells on hold paths under this slack at FF (by this timer) take
# slower variants of their own outline where setup keeps top_setup_lift:
# the budgets' reference registers differ between the base block and the
# metal change's, and this timer's reading of the north inputs' hold with
# them, by up to 0.9 ps
set top_hold_floor 1.5
