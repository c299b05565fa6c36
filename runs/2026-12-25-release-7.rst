Release 1.3: make signoff over six configurations (run release-7)
=================================================================

Run ``release-7`` is one ``make signoff`` on a fresh clone of commit
``3a52fbc``, with an empty home folder, a build folder of its own and 8
threads. It rebuilt both levels from the RTL to GDS, the block's ECO stage
included, then the change's patched RTL, its synthesis and benches and the
metal ECO layout, and ran the whole sign-off of all six configurations and
the project's own checks on both block layouts. Commit ``3a52fbc`` holds
release 1.2's layout scripts again after the trials of the run record
*Release 1.3: north interface clock structure*, plus ``make
clock-offsets``, ``make power`` on either block layout and the spare
pictures, none of which the sign-off reads. For its first 15 minutes one
trial build (three threads) and two one-thread timing sessions ran beside
it; the rest of the time it ran alone.

It took 1 h 14 min of wall time (4,426 s) and ended with exit 0: SIGNOFF
PASS in all six configurations, and every project check passing on both
block layouts.

::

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
    SIGNOFF PASS rel_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS rel_tile_1600: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS padauk_rel: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS padauk_rel_1600: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS padauk_rel_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS padauk_rel_eco_1600: 31 passed; not applicable: antenna, rebuilt, faults

The groups of ``padauk_rel_1600`` as the sign-off printed them, with the
seconds from the run's start (``lock`` passed in every configuration, and
``frozen`` passed 24 of 24 items in ``padauk_rel_eco_1600``)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 93 s
    PASS  corners      11 of 11 items passed, 94 s
    PASS  equiv        6 of 6 items passed, 96 s
    PASS  bench        16 of 16 items passed, 119 s
    PASS  routing      6 of 6 items passed, 239 s
    PASS  gatesim      24 of 24 items passed, 261 s
    PASS  power        4 of 4 items passed, 294 s
    PASS  lvs          7 of 7 items passed, 379 s
    PASS  ir           2 of 2 items passed, 431 s
    PASS  mutants      2 of 2 items passed, 745 s
    PASS  drc          3 of 3 items passed, 793 s
    PASS  clocks       16 of 16 items passed, 955 s
    PASS  sdc          21 of 21 items passed, 958 s
    PASS  record       19 of 19 items passed, 0 s

Layouts
-------

The three GDS files are byte for byte release 1.2's (run ``release-6``):

=================  ==================================
layout             GDS MD5
=================  ==================================
tile               ``ec697b318c77e5ca83d23fe9e612143c``
base block         ``80bfb50346e2bf1b909d339b3a2122da``
ECO block          ``2ae4642c3ee3831096c432e9ff3ab180``
=================  ==================================

Every numeric figure of the six ``report.json`` files equals run
``release-6``'s, key by key (224, 238 and 248 figures for the tile, block
and ECO configurations), so the README's table of targets and results
stands for release 1.3 as it is.

Release bars
------------

``signoff run signoff/NAME.toml --release --out build/signoff/NAME.release``
then ran in the same build, from the run's clone brought to commit
``258cbc1`` (documents, run records and the pending aims' reasons changed
after ``3a52fbc``), one configuration at a time and alone on the machine::

    rel_tile             255 s  SIGNOFF PASS rel_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    rel_tile_1600        273 s  SIGNOFF PASS rel_tile_1600: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    padauk_rel           985 s  SIGNOFF PASS padauk_rel: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    padauk_rel_1600      983 s  SIGNOFF PASS padauk_rel_1600: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    padauk_rel_eco       971 s  SIGNOFF PASS padauk_rel_eco: 31 passed; not applicable: antenna, rebuilt, faults
    padauk_rel_eco_1600  947 s  SIGNOFF PASS padauk_rel_eco_1600: 31 passed; not applicable: antenna, rebuilt, faults
