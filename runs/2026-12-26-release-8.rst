Release 1.4: make signoff over six configurations (run release-8)
=================================================================

Run ``release-8`` is one ``make signoff`` on a fresh clone of commit
``63ccd31``, with an empty home folder, a build folder of its own and 8
threads. It rebuilt both levels from the repaired RTL to GDS, the block's
ECO stage included, the metal change's patched RTL, synthesis, benches and
layout, and ran the whole sign-off of all six configurations and the
project's own checks on both block layouts. The benches are release 1.3's,
which the project's lock holds (``lock`` passed in every configuration).
Part of the time, two partial sign-off runs with ``--record`` (runs
``record-1`` to ``record-4``, each with its own ``--out``) read the same
build's tile and base block layouts beside it.

Verdicts
--------

::

    SIGNOFF FAIL rel_tile (not signed off): 27 passed; failed: record; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL rel_tile_1600 (not signed off): 27 passed; failed: record; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL padauk_rel (not signed off): 27 passed; failed: electrical, levels, record; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF FAIL padauk_rel_1600 (not signed off): 26 passed; failed: clocks, electrical, levels, record; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF FAIL padauk_rel_eco (not signed off): 26 passed; failed: frozen, electrical, levels, goals, record; not applicable: antenna, rebuilt, faults
    padauk_rel_eco_1600: not started when this record was written

The project's own checks::

    FAIL  flat
    FAIL  equiv (the tile's listed open values had the old line numbers; mended after the run)
    pass  check-floorplan
    pass  reset-check
    pass  scan-check
    pass  vt-check
    pass  bump-check
    FAIL  liberty-check
    FAIL  padauk_rel_eco.eco-check
    FAIL  padauk_rel_eco.flat
    FAIL  padauk_rel_eco.check-floorplan (the band's clk_cfg spares stand up to 69.8 um apart in their chain once the change has taken one, over 60 um)
    pass  padauk_rel_eco.reset-check
    pass  padauk_rel_eco.scan-check
    pass  padauk_rel_eco.vt-check
    pass  padauk_rel_eco.bump-check
    FAIL  padauk_rel_eco.liberty-check

What failed
-----------

Every configuration failed ``record``: ``runs/signoff.csv`` held release
1.3's figures, and release 1.4 moves them (the tile's cell area from
4,685.9 to 4,844.2 um2, its power from 13.48 to 14.14 mW; the block's
synthesized cells from 20,444 to 21,427, its wire from 395,010 to
437,710 um, its power from 122.75 to 128.80 mW). The block's ``levels``
fails with the tile's verdict. The figures were recorded afterwards with
``--record`` on this build (runs ``record-1`` to ``record-4``).

The metal change's ``frozen`` table still named release 1.2's nets, so
``padauk_rel_eco`` failed ``frozen`` on the change's own wires, and its
``goals`` (176 nets rerouted, at most 161); regenerated
from the change's net list, it passes 24 of 24 items on this layout (run
``frozen-1``).

The base block fails ``electrical`` in both modes and at both grades, and
the metal change's block with it::

    fail slew/func/SS: 21 pins over; worst u_status.token_count[0]$_SDFF_PP0_/SE 0.6959 ns (at most 0.32), u_flush.err_credit$_SDFF_PP0_/SE 0.641 ns (at most 0.32)

The pins hang on one branch of the ``scan_en`` tree, ``net3839``: 20 loads
spread over x 0.1 to 123.6 um and y 88.8 to 260.3 um, driven by one
BUFx4f (``slew_half22246``) that the ECO stage's slew step put halfway
along the net. That step adds a buffer after the driver for the whole net
and does not split its loads, so the slew at the far pins stays.

The metal change's own paths keep +59.9 ps at 1.6 GHz and SS (``make
eco-check``), but its block reads -26.3 ps there, from
``u_flush.enq_seq[0]`` into the merge tree::

    eco timing 1600_func slow: worst setup -26.3 ps, worst hold 7.8 ps; through the change: setup 59.9 ps, hold 37.7 ps

The change's gates for the newest-flush lookup tap that register's output
after a small inverter (``_22087_``, INVx1), 28 um from them; no free spare
buffer stood within 10 um of the inverter, so no tap buffer took the wire,
and the inverter's base paths slowed by about 30 ps.

At 1.6 GHz the base block also fails ``clocks``::

    fail port_skew/func/SS/clk_core: 0.031835 ns (at most 0.03125), u_north.credit_q$_DFF_P_/CLK at 0.4184, mean 0.4503; 55 of 503 port registers over

``make flat`` reads the base block -0.1 ps at 1.6 GHz and SS with the
tiles' routed netlists (the sign-off, with the tiles' views, +2.8 ps), and
``make liberty-check`` finds the block's view 3.05 to 6.10 ps pessimistic
on the rise hold arc of ``prb_out_ready``::

    MISS padauk_rel slow bare: prb_out_ready rise: hold differs by -5.69 ps
    MISS padauk_rel slow driven: prb_out_ready rise: hold differs by -6.10 ps


Not run
-------

No second ``make signoff`` on the final commit was run, so no
configuration was judged against the figures recorded from this run.
``signoff run --release`` was not run. ``make handoff``, ``make power`` and
``make clock-offsets`` were not run on these layouts.
