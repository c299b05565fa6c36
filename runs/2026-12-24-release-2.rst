Release 1.1: make signoff from a clean checkout
===============================================

Run ``release-2`` is one ``make signoff`` on a fresh clone of commit
``ab7ba61`` (whose layout files are those of ``1a1e97f``), with an empty
home folder, a build folder of its own and 8 threads. It rebuilt both
levels from the RTL to GDS, ECO stage included, ran the whole sign-off of
all four configurations (``rel_tile`` and ``rel_tile_1600`` beside the
block's flow, then ``padauk_rel`` and ``padauk_rel_1600`` one after the
other), the project's own checks and the IR sum at both grades. It took
59 min 46 s of wall time, with 9.0 GB at most in one process. Both levels
rebuilt byte for byte the layout of the recorded runs (the tile's GDS and
DEF and the block's DEF have the same checksums as those of
``signoff-tile-8``, ``signoff-tile-1600-2``, ``signoff-block-10`` and
``signoff-block-1600-1``), and every figure of the four sign-offs equals
the recorded one (only the benches' own run times differ).

::

    pass  flat
    pass  equiv
    pass  check-floorplan
    pass  reset-check
    pass  scan-check
    pass  vt-check
    pass  bump-check
    FAIL  liberty-check (see build/signoff/liberty-check.log)
    pass  ir-sum
    SIGNOFF PASS rel_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS rel_tile_1600: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS padauk_rel: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS padauk_rel_1600: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make signoff`` therefore ended with exit 2: all four configurations give
SIGNOFF PASS, and one project check, the Liberty check, fails on one arc
(below).

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``rel_tile``
     - ``rel_tile_1600``
     - ``padauk_rel``
     - ``padauk_rel_1600``
   * - period of ``clk_core``
     - 666.7 ps
     - 625 ps
     - 666.7 ps
     - 625 ps
   * - setup slack at SS
     - +26.3 ps
     - +9.6 ps
     - +47.0 ps
     - +5.5 ps
   * - hold slack at FF
     - +8.8 ps
     - +8.8 ps
     - +5.8 ps
     - +5.8 ps
   * - shift mode, setup at SS
     - +4.21 ns
     - +4.21 ns
     - +3.75 ns
     - +3.79 ns
   * - virus power at TT
     - 13.50 mW
     - 14.36 mW
     - 122.9 mW
     - 130.7 mW
   * - static IR drop at 1x, VDD and VSS
     - 0.220%, 0.212%
     - 0.234%, 0.225%
     - 1.097%, 1.214%
     - 1.167%, 1.291%
   * - clock latency, skew
     - 197.0 ps, 16.1 ps
     - same
     - 404.3 ps, 66.9 ps
     - same
   * - cells (the block's with its tiles)
     - 31,749
     - 31,749
     - 274,371
     - 274,371

The block's worst setup path at 1.6 GHz is ``prb_in_valid`` to
``u_north.prb_in_ready``. The kit has no LVS deck, so LVS traced the GDS's
metal and vias to the cells' pins and extracted no devices (the
sign-off's note). The block's DRC ran on 151 of the die's 754 windows, as
the sign-off samples them, and left 245,980 markers in 16 rules that stock
blocks break too unjudged (the sign-off's own notes).

The project's checks
--------------------

::

    flat 5_eco func slow: worst setup slack 36.6 ps, worst hold slack 25.2 ps
    flat 5_eco 1600_func slow: worst setup slack 2.3 ps, worst hold slack 25.2 ps
    flat 5_eco func fast: worst setup slack 147.2 ps, worst hold slack 3.2 ps
    flat 5_eco 1600_func fast: worst setup slack 105.5 ps, worst hold slack 3.2 ps
    1.5 GHz grade: VDD sum 1.646%, VSS sum 1.783% at 1.25x (at most 3.0%)
    1.6 GHz grade: VDD sum 1.751%, VSS sum 1.896% at 1.25x (at most 3.0%)
    Verdict: EQUIVALENT (exit 0)   (tile, and the block with its 8 tiles as boxes)
    ok   padauk_rel with 8 tiles: 92832 of 333138 cells SLVT (27.9%, at most 32%)
    ok   VDD: 22 bumps on its 50 um grid from (25.01, 26.90), 110 feed points
    SCAN SHIFT PASS: all 4 chains shift        (tile; the block's 16 shift too)
    RESET CHECK PASS: no control output of rel_tile or padauk_rel unknown after reset
    liberty check: 121504 arcs compared, 832 untimed on both sides, 7 over 3 ps or timed on one side only
    MISS padauk_rel slow driven: prb_out_ready rise: hold differs by -4.84 ps

Each of these checks also failed once on its planted defect in the same
run, as its target requires. The Liberty check's seven misses are one arc,
``prb_out_ready``'s rise hold, at SS, TT and FF, undriven and driven, and
at SS under the 1.6 GHz constraints; the view reads 3.3 to 4.8 ps less hold
slack than the routed block. The run record *1.6 GHz grade: closing one
layout at 625 ps*, section *The Liberty check's remaining miss*, has what
was found about it. It stays a listed miss.

Release bars
------------

After ``make signoff``, each of the four configurations was run again in
the same build with ``signoff run --release``, each into a folder of its
own (the two tiles side by side, then the blocks):

::

    SIGNOFF PASS rel_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS rel_tile_1600: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS padauk_rel: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS padauk_rel_1600: 30 passed; not applicable: frozen, antenna, rebuilt, faults

All four passed with nothing open and no check left out. The tiles' runs
started beside the block's sign-offs of ``make signoff``; the
block's 1.5 GHz release run shared the machine with CI (below), and its
1.6 GHz run followed once CI's block sign-off had ended.

Not run here
------------

``make handoff``, ``make power`` and ``make pictures`` are not part of
``make signoff``. The hand-off and the pictures were made on the same
layout from the working tree of ``1a1e97f`` (run ``handoff-3`` and
doc/images); ``make power`` was not run on this layout.

CI's entry point (``.ci/run``, which calls ``make ci``) ran on a clean clone
of ``11ed25b`` (the layout files of ``1a1e97f``, and the specification's
tables) with an empty home folder, while the block's 1.5 GHz release run
shared the machine for its first 33 minutes: ``ci: 19 passed, 1 failed`` in
39 min 30 s, with SIGNOFF PASS for ``rel_tile_1600`` and
``padauk_rel_1600``, the 1.5 GHz configurations' lock, function and early
checks passing, and the Liberty check failing on the same arc as here (run
``ci-6``).
