Release 1.4: make signoff of the final layouts (run release-9)
==============================================================

Run ``release-9`` is one ``make signoff`` on a fresh clone of commit
``55a8b1a``, with an empty home folder, a build folder of its own and 8
threads. It rebuilt both levels from the RTL to GDS, the block's ECO stage
included, the metal change's patched RTL, synthesis, benches and layout,
and ran the whole sign-off of all six configurations and the project's own
checks on both block layouts. The benches are release 1.3's, which the
project's lock holds (``lock`` passed in every configuration).

The tile's GDS and the block's routed database (``4_route``) are byte for
byte those of run ``release-8``; the block's ``final.def`` and the metal
change's are byte for byte those of build ``t14`` (run record *Release 1.4:
the misses of run release-8*), on which the metal change's figures had been
recorded (runs ``record-5`` and ``record-6``).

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

Figures
-------

=====================  =========  =========  =========  =========  =========  =========
figure                 tile 1.5   block 1.5  ECO 1.5    tile 1.6   block 1.6  ECO 1.6
=====================  =========  =========  =========  =========  =========  =========
setup at SS            +39.4 ps   +36.2 ps   +36.1 ps   +22.7 ps   +4.6 ps    +4.5 ps
hold at FF             +3.4 ps    +2.1 ps    +2.1 ps    +3.4 ps    +2.1 ps    +2.1 ps
IR drop VDD at 1x      0.197%     0.941%     0.941%     0.210%     1.000%     1.000%
IR drop VSS at 1x      0.196%     0.946%     0.946%     0.208%     1.005%     1.005%
virus power at TT      14.14 mW   128.80 mW  128.80 mW  15.03 mW   136.95 mW  136.96 mW
=====================  =========  =========  =========  =========  =========  =========

The block's worst setup path at 1.6 GHz runs from ``prb_out_ready`` to
``u_north.out_rd[0]``, and its worst hold path is a scan path into
``u_link_1.tok_data[22]``; the view path from ``prb_out_ready`` to
``u_north.out_used[1]`` reads +3.8 ps of hold. By the block's own bench
alone the sign-off's mutant draw lets through mutants 15, 91 and 97 (86.7%
of all, 80.0% of the control mutants) and the tile's lets through mutant 28,
as in run ``release-8``.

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

The run took 2 h 4 min (20:00 to 22:04). ``signoff run --release`` (the
release bars) was run afterwards on this build, each configuration with its
own ``--out``: ``rel_tile``, ``rel_tile_1600`` and ``padauk_rel_1600``
SIGNOFF PASS; ``padauk_rel``'s had not ended when this record was
written, and the metal change's two were not run. ``make power``,
``make clock-offsets`` and the integration notes' tables of port timing,
clocks, power and the hand-off were not run again on these layouts.
