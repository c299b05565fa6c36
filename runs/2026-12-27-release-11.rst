Release 1.4: make signoff of the final layouts (run release-11)
===============================================================

Run ``release-11`` is one ``make signoff`` on a fresh clone of commit
``40ba6ab``, with an empty home folder, a build folder of its own and 8
threads. It rebuilt both levels from the RTL to GDS, the block's ECO stage
included, the metal change's patched RTL, synthesis, benches and layout,
and ran the whole sign-off of all six configurations and the project's own
checks on both block layouts. The benches are release 1.3's, which the
project's lock holds (``lock`` passed in every configuration).

The tile's GDS and the block's routed database (``4_route``) are byte for
byte those of run ``release-10``. The block's ECO stage now ends with the
hold trim (run record *Release 1.4: hold at FF by the flow's timer on both
block layouts*): its first round made the OAI21 before
``u_north.out_used[1]`` an OAI21xp33, its second found nothing more. The
block's ``5_eco.def`` and the metal change's ``final.def`` are byte for
byte those of build ``h2``. The metal change maps onto the same 97 spares
and reroutes the same 183 nets as in run ``release-10``.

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

``make signoff`` ended with exit status 0 after 2 h 16 min (07:37 to
09:53 by its log's times), with the hold record's own sessions and the
tiles' release bars beside it for part of the time.

The flat timing and ``make eco-check`` judge the timer's exact slacks;
their lines in this run::

    make flat:                         pass 8 lines, worst hold 0.372803 ps (flat exact 5_eco func fast), limit 0 ps
    make flat BLOCK_LAYOUT=padauk_rel_eco: pass 8 lines, worst hold 0.228973 ps (flat exact padauk_rel_eco final func fast), limit 0 ps
    make eco-check:                    pass 4 lines, worst hold 0.228973 ps (eco exact 1600_func fast), limit 0 ps
    planted: MISS flat exact 5_eco func slow: hold -4e-06 ps, under 0 ps
    planted: MISS eco exact 1600_func fast: hold -4e-06 ps, under 0 ps

    eco timing 1600_func fast: worst setup 104.7 ps, worst hold 0.2 ps; through the change: setup 277.7 ps, hold 7.4 ps
    eco timing 1600_func slow: worst setup 11.2 ps, worst hold 7.6 ps; through the change: setup 20.2 ps, hold 28.3 ps
    eco timing func fast: worst setup 146.4 ps, worst hold 0.2 ps; through the change: setup 319.4 ps, hold 7.4 ps
    eco timing func slow: worst setup 37.8 ps, worst hold 7.6 ps; through the change: setup 61.9 ps, hold 28.3 ps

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
flat hold at FF        .          +0.37 ps   +0.23 ps   .          +0.37 ps   +0.23 ps
flat setup at SS       .          +38.0 ps   +37.8 ps   .          +11.4 ps   +11.2 ps
=====================  =========  =========  =========  =========  =========  =========

Every numeric figure of the six sign-off reports equals run
``release-10``'s but the virus power and its parts, which differ in the
sixth significant figure or further (128.797736 mW against 128.797743 mW
on the base block at 1.5 GHz), and the benches' run times. The sign-off
takes the same budget reference registers as in run ``release-10``, and
its worst paths are the same: setup at 1.6 GHz from ``prb_in_data[20]``
to ``u_north.in_store[20]`` on both block layouts, hold from
``prb_in_data[82]`` to ``u_north.in_store[178]`` on the base block and
the scan path into ``u_link_1.tok_data[22]`` on the metal change's. The
path from ``prb_out_ready`` to ``u_north.out_used[1]`` reads +2.5 ps of
hold on the base block and +3.1 ps on the metal change's (release-10: +1.9
and +2.5 ps). The SLVT share is 28.5% with the tiles (own cells 11.4%),
no RVT cell. By the block's own bench alone the sign-off's mutant draw
lets through mutants 15, 91 and 97 (86.7% of all, 80.0% of the control
mutants) and the tile's lets through mutant 28, as in run ``release-10``.

The 1.25 times sums of ``make ir-sum`` equal run ``release-10``'s::

    VDD   sum  1.422% (1.5 GHz)  1.512% (1.6 GHz)   at most 3.0%
    VSS   sum  1.427% (1.5 GHz)  1.517% (1.6 GHz)   at most 3.0%

for both block layouts.

Not run
-------

``make power``, ``make clock-offsets`` and the integration notes' tables
of port timing, clocks, power and the hand-off were not run again on these
layouts. ``signoff run --release`` (the release bars) was run on this
build, each configuration with its own ``--out``, the tiles beside the end
of the run (9 min 13 s and 6 min 52 s) and the blocks two at a time after
it (43 to 44 min each): SIGNOFF PASS in all six.
