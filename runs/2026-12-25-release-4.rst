Release 1.2: make signoff over six configurations (run release-4)
=================================================================

Run ``release-4`` is one ``make signoff`` on a fresh clone of commit
``32be3c9``, with an empty home folder, a build folder of its own and 8
threads. It rebuilt both levels from the RTL to GDS with their spare cells,
the block's ECO stage included, then the change's patched RTL, its
synthesis and benches and the metal ECO layout, and ran the whole sign-off
of all six configurations (the two tile runs beside the block's flow, then
``padauk_rel``, ``padauk_rel_1600``, ``padauk_rel_eco`` and
``padauk_rel_eco_1600`` one after another), the project's own checks on
both block layouts and the IR sums at both grades.

The three GDS files are byte for byte those of the build in which the
recorded sign-off runs of release 1.2 were made: the tile of
``signoff-tile-9`` and ``signoff-tile-1600-3`` (``ec697b31`` by MD5), the
base block of ``signoff-block-1600-3`` and ``record-block-1`` (``80bfb503``)
and the ECO block of ``eco-layout-7`` and ``signoff-eco-1600-2``
(``2ae4642c``). The flow and the metal ECO stage therefore rebuild exactly
from the committed files.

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
    padauk_rel_eco: FAIL  record       17 of 18 items passed, 0 s
    SIGNOFF FAIL padauk_rel_eco (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults
    padauk_rel_eco_1600: FAIL  record       15 of 16 items passed, 0 s
    SIGNOFF FAIL padauk_rel_eco_1600 (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

It took 1 h 40 min of wall time and ended with exit 2. Four
configurations gave SIGNOFF PASS, and every project check passed on both
block layouts. Both ECO configurations failed one item, ``record/listed``,
and passed every other check: figures that the record check lists were
missing from runs/signoff.csv. For ``padauk_rel_eco`` it was
``sweep_latency_spread_cycles``, because the run that recorded that
configuration's figures (``record-eco-1``) ran the groups that give the
recorded figures but not the goals, which compute it. For
``padauk_rel_eco_1600`` it was ``timed_endpoints``, ``excepted_endpoints``
and ``exceptions``: the whole run that recorded it (``signoff-eco-1600-2``)
lost its timing audit groups when the disk filled, and the recording run of
those groups (``record-eco-1600-1``) came after this clone was made. Every
measured figure lies within the record. All four are recorded now (commits
``9c5ecb1`` and ``4ca4f2f``, layout unchanged), and ``release-5`` repeats the
whole run on ``4ca4f2f``.

``signoff run --release`` passed on both tile configurations in this
build. It was not run on the block configurations.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - ``rel_tile``
     - ``padauk_rel``
     - ``padauk_rel_eco``
     - ``rel_tile_1600``
     - ``padauk_rel_1600``
     - ``padauk_rel_eco_1600``
   * - setup at SS
     - 0 ps (plan's aim +10 ps)
     - +45.2 ps
     - +47.2 ps
     - +46.9 ps
     - +24.8 ps
     - +5.5 ps
     - +5.2 ps
   * - hold at FF
     - 0 ps, 8 ps uncertainty
     - +4.4 ps
     - +7.5 ps
     - +5.5 ps
     - +4.4 ps
     - +7.5 ps
     - +5.5 ps
   * - scan shift (200 MHz), setup / hold
     - 0 ps
     - +4.23 ns / +4.4 ps
     - +3.75 ns / +7.5 ps
     - +3.72 ns / +5.5 ps
     - +4.23 ns / +4.4 ps
     - +3.79 ns / +7.5 ps
     - +3.76 ns / +5.5 ps
   * - flat timing, tiles' routed netlists in the block
     - 0 ps
     -
     - setup +44.4 ps, hold +5.9 ps
     - setup +42.6 ps, hold +6.0 ps
     -
     - setup +2.7 ps, hold +5.9 ps
     - setup +0.9 ps, hold +6.0 ps
   * - static IR drop at 1x virus power
     - tile 0.4%, block 2.0%
     - 0.21% VDD, 0.22% VSS
     - 1.17% VDD, 1.21% VSS
     - 1.17% VDD, 1.21% VSS
     - 0.22% VDD, 0.23% VSS
     - 1.25% VDD, 1.29% VSS
     - 1.25% VDD, 1.29% VSS
   * - both levels at 1.25x virus power (worst points added)
     - 3% a rail
     -
     - 1.725% VDD, 1.790% VSS
     - 1.725% VDD, 1.790% VSS
     -
     - 1.835% VDD, 1.903% VSS
     - 1.835% VDD, 1.903% VSS
   * - virus power at TT
     -
     - 13.48 mW
     - 122.75 mW
     - 122.76 mW
     - 14.33 mW
     - 130.53 mW
     - 130.53 mW
   * - worst setup path at SS
     -
     - ``rst_sync_n to rst_n_q``
     - ``prb_in_valid to u_north.in_used[1]``
     - ``prb_in_valid to u_north.in_used[1]``
     - ``u_select.s4_slot[40]$_DFF_P_/QN to u_table.count[133]$_SDFF_PP0_/D``
     - ``prb_in_valid to u_north.in_used[1]``
     - ``prb_in_valid to u_north.in_used[1]``
   * - mutants caught, all / control
     - 85% / 70%
     - 30 of 30 / 20 of 20
     - 30 of 30 / 20 of 20
     - 30 of 30 / 20 of 20
     - 30 of 30 / 20 of 20
     - 30 of 30 / 20 of 20
     - 30 of 30 / 20 of 20
   * - cells, by the sign-off
     - about 290,000 in all
     - 31,749
     - 274,371
     - 274,347
     - 31,749
     - 274,371
     - 274,347
   * - sign-off
     - SIGNOFF PASS
     - PASS
     - PASS
     - FAIL
     - PASS
     - PASS
     - FAIL

What was not run
----------------

- ``signoff run --release`` on the four block configurations.
- ``make power`` on the ECO block (the target takes the base block's
  netlist); the sign-off's own power of both layouts is in the table.
- CI on this commit: run ``ci-9`` (on ``74fef0a``) stopped when the disk
  filled, and its ECO steps and the block sign-off's timing audit failed
  for want of space; the rest of its steps passed.
