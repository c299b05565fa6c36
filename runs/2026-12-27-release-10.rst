Release 1.4: make signoff of the final layouts (run release-10)
===============================================================

Run ``release-10`` is one ``make signoff`` on a fresh clone of commit
``b63507a``, with an empty home folder, a build folder of its own and 8
threads. It rebuilt both levels from the RTL to GDS, the block's ECO stage
included, the metal change's patched RTL, synthesis, benches and layout,
and ran the whole sign-off of all six configurations and the project's own
checks on both block layouts. The benches are release 1.3's, which the
project's lock holds (``lock`` passed in every configuration).

The tile's GDS and the block's routed database (``4_route``) are byte for
byte those of run ``release-9``. The block's ECO stage now ends with the
SLVT twins (111 cells, 24 given back) and the clock leaf step
(``u_north.out_rd[0]`` to ``clknet_leaf_5_north_feed``,
``u_north.out_rd[7]`` to ``clknet_leaf_10_north_feed``); the block's
``final.def`` and the metal change's are byte for byte those of build
``l3`` (run record *Release 1.4: setup at 1.6 GHz on the north inputs*).
The metal change maps onto the same 97 spares and reroutes the same 183
nets as in run ``release-9``.

Verdicts
--------

::

    SIGNOFF PASS rel_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS rel_tile_1600: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS padauk_rel: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS padauk_rel_1600: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS padauk_rel_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS padauk_rel_eco_1600: 31 passed; not applicable: antenna, rebuilt, faults

The project's own checks::

    pass  flat
    pass  equiv
    pass  check-floorplan
    pass  reset-check
    pass  scan-check
    pass  vt-check
    pass  bump-check
    pass  liberty-check
    pass  padauk_rel_eco.eco-check
    pass  padauk_rel_eco.flat
    pass  padauk_rel_eco.check-floorplan
    pass  padauk_rel_eco.reset-check
    pass  padauk_rel_eco.scan-check
    pass  padauk_rel_eco.vt-check
    pass  padauk_rel_eco.bump-check
    pass  padauk_rel_eco.liberty-check
    pass  ir-sum
    pass  padauk_rel_eco.ir-sum

``make signoff`` ended with exit status 0.

Figures
-------

=====================  =========  =========  =========  =========  =========  =========
figure                 tile 1.5   block 1.5  ECO 1.5    tile 1.6   block 1.6  ECO 1.6
=====================  =========  =========  =========  =========  =========  =========
setup at SS            +39.4 ps   +40.0 ps   +35.9 ps   +22.7 ps   +12.0 ps   +8.0 ps
hold at FF             +3.4 ps    +1.8 ps    +2.1 ps    +3.4 ps    +1.8 ps    +2.1 ps
scan shift setup       +4.19 ns   +3.82 ns   +3.82 ns   +4.19 ns   +3.82 ns   +3.82 ns
port register skew     7.1 ps     27.1 ps    27.2 ps    7.1 ps     27.1 ps    27.2 ps
IR drop VDD at 1x      0.197%     0.941%     0.941%     0.210%     1.000%     1.000%
IR drop VSS at 1x      0.196%     0.946%     0.946%     0.208%     1.005%     1.005%
virus power at TT      14.14 mW   128.80 mW  128.80 mW  15.03 mW   136.96 mW  136.96 mW
=====================  =========  =========  =========  =========  =========  =========

The scan shift mode's hold equals the functional mode's at each level. At
1.6 GHz the base block's worst setup path runs from ``prb_in_data[20]`` to
``u_north.in_store[20]``, whose shared hold cell keeps LVT, and so does
the metal change's, 4 ps lower: the sign-off takes as the port budgets'
reference the register nearest the mean clock arrival, at SS
``u_link_2.live[3]`` on the base block and ``u_groups.g_slot[5].slot_q[15]``
on the metal change's. The base block's worst hold path runs from
``prb_in_data[82]`` to ``u_north.in_store[178]`` (+1.8 ps), the metal
change's is the scan path into ``u_link_1.tok_data[22]`` (+2.1 ps), and the
view path from ``prb_out_ready`` to ``u_north.out_used[1]`` reads +1.9 ps
and +2.5 ps. By the block's own bench alone the sign-off's mutant draw lets
through mutants 15, 91 and 97 (86.7% of all, 80.0% of the control
mutants) and the tile's lets through mutant 28, as in run ``release-9``.

The flow's timer reads the flat timing's hold at FF at +0.1 ps on the base
block and -0.0 ps on the metal change's, and ``make eco-check``'s at
-0.0 ps, on the path from ``prb_out_ready`` to ``u_north.out_used[1]``,
which its report gives as 0.00 ps, violated; the checks compare the
figures printed to a tenth of a ps and passed (README, *Known limits*).
The Liberty check read every arc of both levels within 1.08 ps of the
routed block, and the metal change's block within 1.07 ps. The SLVT share
is 28.5% with the tiles (the block's own cells 11.4%).

The 1.25 times sums of ``make ir-sum``::

    VDD   rel_tile     0.197%  0.246%  1.38 mV at clkbuf_leaf_47_clk_core (16.308, 13.23)
    VDD   padauk_rel   0.941%  1.176%  6.58 mV at u_tile_5 (62.829, 406.248)
    VDD   sum                  1.422%  ok   at most 3.0%
    VSS   rel_tile     0.196%  0.245%  1.37 mV at clkbuf_2_0__f_clk_core (23.652, 37.26)
    VSS   padauk_rel   0.946%  1.182%  6.62 mV at u_tile_2 (62.829, 163.104)
    VSS   sum                  1.427%  ok   at most 3.0%
    VDD   rel_tile_1600  0.210%  0.262%  1.47 mV at clkbuf_leaf_47_clk_core (16.308, 13.23)
    VDD   padauk_rel_1600  1.000%  1.250%  7.0 mV at u_tile_5 (62.829, 406.248)
    VDD   sum                  1.512%  ok   at most 3.0%
    VSS   rel_tile_1600  0.208%  0.260%  1.46 mV at clkbuf_2_0__f_clk_core (23.652, 37.26)
    VSS   padauk_rel_1600  1.005%  1.257%  7.04 mV at u_tile_2 (62.829, 163.104)
    VSS   sum                  1.517%  ok   at most 3.0%

    VDD   rel_tile     0.197%  0.246%  1.38 mV at clkbuf_leaf_47_clk_core (16.308, 13.23)
    VDD   padauk_rel_eco  0.941%  1.176%  6.58 mV at u_tile_5 (62.829, 406.248)
    VDD   sum                  1.422%  ok   at most 3.0%
    VSS   rel_tile     0.196%  0.245%  1.37 mV at clkbuf_2_0__f_clk_core (23.652, 37.26)
    VSS   padauk_rel_eco  0.946%  1.182%  6.62 mV at u_tile_2 (62.829, 163.104)
    VSS   sum                  1.427%  ok   at most 3.0%
    VDD   rel_tile_1600  0.210%  0.262%  1.47 mV at clkbuf_leaf_47_clk_core (16.308, 13.23)
    VDD   padauk_rel_eco_1600  1.000%  1.250%  7.0 mV at u_tile_5 (62.829, 406.248)
    VDD   sum                  1.512%  ok   at most 3.0%
    VSS   rel_tile_1600  0.208%  0.260%  1.46 mV at clkbuf_2_0__f_clk_core (23.652, 37.26)
    VSS   padauk_rel_eco_1600  1.005%  1.257%  7.04 mV at u_tile_2 (62.829, 163.104)
    VSS   sum                  1.517%  ok   at most 3.0%

Not run
-------

The run took 2 h 35 min (01:01 to 03:36), with the trial ``l4`` and
sign-off ``--only`` runs of builds ``l3`` and ``l4`` beside it for part of
the time. ``signoff run --release`` (the release bars) was run afterwards
on this build, each configuration with its own ``--out``: ``rel_tile``,
``rel_tile_1600``, ``padauk_rel`` and ``padauk_rel_1600`` SIGNOFF PASS.
The first run of ``padauk_rel_eco_1600``'s was stopped by the machine for
want of memory (four sign-offs at once), after 22 checks had passed and
none had failed; run alone again, SIGNOFF PASS (31 passed). ``padauk_rel_eco``'s was not run.
``make power``, ``make clock-offsets`` and the integration notes' tables
of port timing, clocks, power and the hand-off were not run again on these
layouts.
