Release 1.2: make signoff over six configurations (run release-6)
=================================================================

Run ``release-6`` is one ``make signoff`` on a fresh clone of commit
``9293a8b``, with an empty home folder, a build folder of its own and 8
threads, alone on the machine. As in ``release-4`` (*Release 1.2: make
signoff over six configurations (run release-4)*), it rebuilt both levels
from the RTL to GDS with their spare cells, the block's ECO stage included,
then the change's patched RTL, its synthesis and benches and the metal ECO
layout, and ran the whole sign-off of all six configurations (the two tile
runs beside the block's flow, then ``padauk_rel``, ``padauk_rel_1600``,
``padauk_rel_eco`` and ``padauk_rel_eco_1600`` one after another), the
project's own checks on both block layouts and the IR sums at both grades.

It took 1 h 18 min of wall time (4,686 s) and ended with exit 0: SIGNOFF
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

The ECO configurations now pass ``record`` (19 of 19 items in
``padauk_rel_eco_1600``), the one check they failed in ``release-4``, and
``frozen`` (24 of 24 items; the layer items allow only the change's listed
nets, 158 on M1 down to 17 on M7). The groups of ``padauk_rel_eco_1600`` as
the sign-off printed them, with the seconds from the run's start:

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  electrical   13 of 13 items passed, 108 s
    PASS  slack        36 of 36 items passed, 119 s
    PASS  equiv        6 of 6 items passed, 126 s
    PASS  bench        16 of 16 items passed, 157 s
    PASS  frozen       24 of 24 items passed, 170 s
    PASS  gatesim      24 of 24 items passed, 318 s
    PASS  lvs          7 of 7 items passed, 512 s
    PASS  ir           2 of 2 items passed, 529 s
    PASS  mutants      2 of 2 items passed, 896 s
    PASS  drc          3 of 3 items passed, 922 s
    PASS  clocks       16 of 16 items passed, 996 s
    PASS  sdc          21 of 21 items passed, 999 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s

(the other 16 groups passed too; the excerpt leaves them out).

The three GDS files are byte for byte those of ``release-4`` and of the
separate runs (tile ``ec697b31``, base block ``80bfb503``, ECO block
``2ae4642c`` by MD5), and every figure of the six sign-off reports equals
``release-4``'s (the reports' figures were compared key by key; only run
times differ). The sign-off figures are therefore those of the table in
*Release 1.2: make signoff over six configurations (run release-4)*, with
the last row now PASS in all six columns. The project's own figures of
this run, from its logs:

::

    flat 5_eco 1600_func slow: worst setup slack 2.7 ps, worst hold slack 15.5 ps
    flat 5_eco func fast: worst setup slack 160.3 ps, worst hold slack 5.9 ps
    flat padauk_rel_eco final 1600_func slow: worst setup slack 0.9 ps, worst hold slack 13.8 ps
    flat padauk_rel_eco final func fast: worst setup slack 160.5 ps, worst hold slack 6.0 ps
    nets_rerouted 161 (161 listed by the change, 0 outside the list)
    eco timing 1600_func slow: worst setup 0.9 ps, worst hold 13.8 ps; through the change: setup 3.2 ps, hold 32.5 ps
    eco electrical 1600_func slow: 0 pins over the slew limit, 0 over the load limit
    planted defect: MISS VSS: 3.918% at 1.25 times virus power, over 3.0%

The last line is the IR sum's planted run, which must fail and did.

Commits after ``9293a8b`` change documents and run records only.

Release bars
------------

``signoff run signoff/NAME.toml --release --out build/signoff/NAME.release``
then ran in the same build, with the same empty home folder:

::

    SIGNOFF PASS padauk_rel: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS padauk_rel_1600: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS padauk_rel_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS padauk_rel_eco_1600: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS rel_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS rel_tile_1600: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The block runs went one after another (51 min 3 s, 16 min 33 s, 17 min
33 s and 16 min 58 s), then the tiles (4 min 16 s and 4 min 45 s). The
tiles had first been started beside ``padauk_rel``; with three sign-offs
at once the machine's load average rose above 50, and both tile runs ended
in ERROR at the ``routing`` group after 2,111 s:

::

    ERROR routing      5 of 6 items passed, 2111 s
            error rules: openroad had not finished after 30 minutes (patience = 3 triples every time-out)

They were stopped, and the two tile runs above are those runs again, alone
on the same build. ``padauk_rel``, which had shared the machine with them
for its first 35 minutes, passed every check.

What was not run
----------------

- ``make power`` on the ECO block (the target takes the base block's
  hand-off netlist); the sign-off's own power of both layouts is in the
  table.
