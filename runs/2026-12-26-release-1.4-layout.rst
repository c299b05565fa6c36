Release 1.4: laying out the repaired RTL
========================================

Release 1.4 changes the RTL of both levels (the mask switch in the band,
the replay count in the tile) and the block's M8 and M9 grid, so both levels
were laid out again. Release 1.3's flow on the new RTL did not route, and
the first routed blocks missed 1.6 GHz on the north inputs and on the new
switch logic. The builds below (runs ``t1`` to ``t5`` in the runs table)
found one cause each; every fix went into the next build. Figures are the
sign-off's ``--only slack`` of ``padauk_rel_1600`` (each with its own
``--out``) unless marked as the flow's timer.

Pins
----

In ``t1`` the tile's automatic pin placement, fed by a different netlist,
moved the tile's command pins, and with them 3,347 of the block's ports
(they stand beside the tile pins they feed). The block then left 1,712
router violations in the 4 um strip between the tiles' east edge and the
die's edge, beside tiles 3 and 4. The tile and the block now place every
pin from a generated list of release 1.3's positions
(``scripts/pin_positions.py``, ``flow/tile/pin_positions.tcl``,
``flow/top/edge_pin_positions.tcl``), so the block's ports are release
1.3's, which is also what a chip floorplan built for release 1.3 expects.

With the pins fixed from the floorplan on, release 1.3's two-pass global
placement had lost its first pass (its second pass placed the pins). Without
it the register block's read data registers went to the band, 280 um from
their ports: -153.9 ps at ``clk_cfg`` after the tree (``t2``, the flow's
timer). The first pass without pins is back (``t2b``: +50.1 ps there after
placement).

Routing beside the band
-----------------------

``t2b`` stopped in global routing (up to 137% near (122.0, 255.4) um): the
band had spilled 163 and 115 of the group table's cells into the port
columns beside tiles 3 and 4. Soft blockages there keep global placement
out (legalization and repair may still use them). ``t2c`` routed with 0
violations and read +3.7 ps setup and +3.0 ps hold at 1.6 GHz; its tile
read +22.7 ps and +3.4 ps.

The new power grid
------------------

The bumps moved first, on release 1.3's RTL: one 50 um array of 3 x 12
sites shared by the rails as a checkerboard (18 bumps a rail instead of
22), and M9 filled with 2 um straps alternating between the rails every
3.125 um, so that every pad lands on straps of its own rail centred on it.
The sign-off's ``ir`` check read 0.953% VDD and 0.958% VSS at 1.6 GHz
(``so_ir_3``) and 0.897% and 0.901% at 1.5 GHz (``so_ir_4``), against
1.25% and 1.29% (1.6 GHz) before; the denser M9 more than makes up for the
fewer bumps. ``make bump-check`` holds every pair of neighbouring bumps at
50.00 um and fails on release 1.3's feed points (35.36 um).


With the shared bump array (M9 straps of both rails every 3.125 um), ``t3``
placed the whole block differently: the placer's routing estimate counted M8
and M9. It now takes the signal layers alone (M2 to M7). ``t3`` read
-12.7 ps setup (the north inputs), -10.5 ps from ``u_regs.part_mask`` into
the new switch logic (a ``clk_cfg`` register through the compare into the
hold registers) and -5.8 ps on ``rel_req_valid[5]`` into tile 5 (the
band's acceptance tap hung 50 um of wire on the port's net).

=========  ==================================================  ============  ===========
build      change                                              setup         hold
=========  ==================================================  ============  ===========
``t2c``    pins, first placement pass, soft blockages          +3.7 ps       +3.0 ps
``t3``     shared bump array, placer on M2 to M7               -12.7 ps      +3.9 ps
``t4``     ``PART_MASK`` core register, tap buffers            -3.3 ps       +1.8 ps
``t4b``    no north view cell                                  -2.1 ps       +1.8 ps
``t4c``    setup recovery (rounds run by hand)                 +7.4 ps       +1.8 ps
``t5``     change margin from placement on                     -133.6 ps     +3.8 ps
``t7``     margin from the tree on, one mask spare cluster     -0.4 ps       +2.0 ps
release-8  SLVT view cell, recovery in the flow                +2.8 ps       +2.0 ps
=========  ==================================================  ============  ===========

``t4`` took ``PART_MASK`` into a core register ahead of the switch logic
and put a buffer beside each tile's request pins for the tap. In ``t3`` and
``t4`` the north view cell of release 1.2 (a delay cell for the view
writer's reading of one OAI22 arc) stood on the port's worst setup path
(24.7 and 28.2 ps), since its pin now lay on a path that release 1.2's did
not have; it is gone (``t4b``), and ``make liberty-check`` judges the view.
``t4b``'s worst path, ``prb_in_valid`` to ``u_north.in_wr``, carried 50 ps
of hold cells and had 18.7 ps of hold at FF. The ECO stage's new last step
(``flow/top/setup_recover.tcl``) gives back hold cells on setup paths under
5 ps at SS where FF keeps 5 ps of hold without them, or else makes them
SLVT: in ``t4c`` five cells went and six became SLVT.

The metal change on the new base
--------------------------------

The change's gates are tied to base nets found by function, and the new base
lacked four of those terms (``enq_seq[6]``, address bits 4 to 9 of the
write and 6 to 11 of the read all zero, ``w_data[0]``). They are now made
from the registers' QN or from partial decodes that the base has. Taken at
an inverter's output, the lookup's busy term left the loads on the
inverter's input unchanged (not equivalent, 4,746 points); it is taken at
the positive root. The read path's repeaters, placed for release 1.2's
floorplan, ran up to tile 3 and back (-19.8 ps at 1.6 GHz), and the base's
taken read, at the west column, lay 120 um from the read data (-96.7 ps);
the decode now forms its own. A spare 75 um from the flush counters slowed
the base's paths into the merge tree by 31 ps; far gates now take an anchor
through a spare buffer beside its driver. On ``t4c`` the change then missed
only on ``axi_rdata[1]`` (-6.0 ps at 1.6 GHz, the change's AO21 after the
base's read multiplexer), so the base keeps 40 ps more setup at the four
registers whose D pins the change takes over (``t5``).

The last builds
---------------

A 40 ps setup margin at the four registers that the change's gates feed
left the change +18.3 ps at 1.6 GHz on ``t5``, but kept in placement it drew
the status registers toward the register port, 250 um from the tile links
(-133.6 ps). Applied from the clock tree on it kept the placement. A second
spare cluster for the mask switch (``t6``) deepened the band's clock tree
by 40 ps and the block no longer routed (GRT-0116 near the link stage); one
cluster of the units' mix and a larger one for the register block's west
read data keep the control units at 2.55% of the band (``t7``). A spare flop
ending a hold path under the target stopped the ECO stage's hold step,
which now leaves held cells as they are. ``t7`` read -0.4 ps, on the path
where the LVT view cell stood; the cell is SLVT where its pin keeps 10 ps,
and the setup recovery may make it SLVT. Run ``release-8`` built exactly
that flow (run record *Release 1.4: make signoff over six
configurations*).

Not run or not kept
-------------------

No build was tried twice with the same inputs. ``t2``, ``t3`` and ``t4``
were stopped after their readings; the rounds of ``t4c``'s setup recovery
were run by hand and differ from the flow's two rounds, so ``t4c``'s figures
are not the release's. The north inputs keep their narrow window between
setup at SS and hold at FF (run record *Release 1.3: north interface clock
structure*); another base may read them differently.
