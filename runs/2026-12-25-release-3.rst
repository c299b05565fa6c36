Release 1.1: make signoff from a clean checkout, every check passing
====================================================================

Run ``release-3`` is one ``make signoff`` on a fresh clone of commit
``d57969b`` (whose layout files are those of ``417bad4``), with an empty
home folder, a build folder of its own and 8 threads. It rebuilt both
levels from the RTL to GDS, ECO stage included, ran the whole sign-off of
all four configurations (``rel_tile`` and ``rel_tile_1600`` beside the
block's flow, then ``padauk_rel`` and ``padauk_rel_1600`` one after the
other), the project's own checks and the IR sum at both grades. It took
50 min 21 s of wall time and ended with exit 0. Both levels rebuilt byte for
byte the layout of the recorded runs and of CI's run ``ci-7``: the block's
DEF and GDS and the tile's GDS have the same checksums as in the build of
``signoff-block-11`` and ``signoff-block-1600-2`` (the tile's files are
those of ``signoff-tile-8`` and ``signoff-tile-1600-2``), and every figure
of the four sign-offs equals the recorded one.

::

    pass  flat
    pass  equiv
    pass  check-floorplan
    pass  reset-check
    pass  scan-check
    pass  vt-check
    pass  bump-check
    pass  liberty-check
    pass  ir-sum
    SIGNOFF PASS rel_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS rel_tile_1600: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS padauk_rel: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS padauk_rel_1600: 30 passed; not applicable: frozen, antenna, rebuilt, faults

This is the first ``make signoff`` of release 1.1 in which every project
check passes as well; in ``release-2`` the Liberty check failed on one arc
(run record *The block's view and one OAI22 arc*). The pending list holds
two rows under keys of the project's own (the grade's setup aims), which
the sign-off does not judge.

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

The block's worst setup path at 1.6 GHz is ``prb_in_data[74]`` to
``u_north.in_store[74]`` (+5.5 ps); ``prb_in_valid`` to
``u_north.prb_in_ready`` follows at +7.2 ps. (The ``release-2`` record
named the second as the worst; the sign-off's report of that run has the
same order as here.) The path from ``prb_out_ready`` to
``u_north.out_used[1]`` now runs through the new delay cell at +10.3 ps.
The kit has no LVS deck, so LVS traced the GDS's metal and vias to the
cells' pins and extracted no devices (the sign-off's note). The block's DRC
ran on the die's windows as the sign-off samples them (its own notes).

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
    ok   padauk_rel with 8 tiles: 92832 of 333139 cells SLVT (27.9%, at most 32%)
    ok   VDD: 22 bumps on its 50 um grid from (25.01, 26.90), 110 feed points
    SCAN SHIFT PASS: all 4 chains shift        (tile; the block's 16 shift too)
    RESET CHECK PASS: no control output of rel_tile or padauk_rel unknown after reset
    liberty check: 121504 arcs compared, 832 untimed on both sides, 0 over 3 ps or timed on one side only

Each of these checks also failed once on its planted defect in the same
run, as its target requires.

Release bars
------------

After ``make signoff``, each of the four configurations was run again in
the same build with ``signoff run --release``, each into a folder of its
own. The two tiles' runs started while the block's 1.6 GHz sign-off of
``make signoff`` was still running; the blocks' ran one after the other
once ``make signoff`` had ended.

::

    SIGNOFF PASS rel_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS rel_tile_1600: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS padauk_rel: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS padauk_rel_1600: 30 passed; not applicable: frozen, antenna, rebuilt, faults

All four passed with nothing open and no check left out.

Not run here
------------

``make handoff``, ``make power`` and ``make pictures`` are not part of
``make signoff``. The hand-off, the power runs and the pictures were made
on the same layout in the build of the recorded runs (runs
``view-path-3`` and ``power-3``, and doc/images).

CI's entry point (``.ci/run``, which calls ``make ci``) ran on a clean clone
of ``17a570f`` (the same layout files) with an empty home folder, alone on
the machine: ``ci: 20 passed, 0 failed`` in 27 min 19 s, with SIGNOFF PASS
for ``rel_tile_1600`` and ``padauk_rel_1600`` and the 1.5 GHz
configurations' lock, function and early checks passing (run ``ci-7``).
