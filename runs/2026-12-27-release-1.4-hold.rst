Release 1.4: hold at FF by the flow's timer on both block layouts
=================================================================

Run ``release-10`` signed release 1.4 off, and the project's own checks
passed, while the flow's timer read the metal change's block's worst hold
at FF as -3.9672851562499997e-15 s (-0.00397 ps), on the path from
``prb_out_ready`` to ``u_north.out_used[1]``; its report prints it as
``0.00 slack (VIOLATED)``. The flat timing and ``make eco-check`` printed
the worst slack to a tenth of a ps (-0.0) and compared the printed figure
with zero, which passed it. The builds below start from a copy of run
``release-10``'s build; the tile and the metal change's mapping are
release-10's. Figures marked "sign-off" are ``signoff run --only slack``
at 1.6 GHz, each with its own ``--out``; the others are the flow's timer,
one corner a session.

The checks (commit ``2338b33``)
-------------------------------

The flat timing, the metal change's timing sessions and the stage reports
print, beside the rounded figures, one line of the worst slacks in s as
the timer holds them (``%.17g``, which reads back to the same double).
``scripts/slack_check.py`` judges those lines: it fails on a figure under
the limit, a line it cannot read and a count of lines other than the one
asked for. ``make flat`` and ``make eco-check`` are each seen failing on a
copy of their figures with a hold slack of -4e-18 s, and ``make flat`` on
1 ns asked of every slack as before; CI's check of the routed tile reads
the same kind of line. The worst slack through the metal change's gates is
now the worst of every path group; the first group's path stood for it
before (+74.3 ps of setup at SS at 1.5 GHz in run ``release-10``, where
the worst is +61.9 ps).

On release-10's layouts (build ``h0``, the release's files)::

    make flat BLOCK_LAYOUT=padauk_rel_eco
    MISS flat exact padauk_rel_eco final func fast: hold -0.00396729 ps, under 0 ps
    MISS flat exact padauk_rel_eco final shift fast: hold -0.00396729 ps, under 0 ps
    MISS flat exact padauk_rel_eco final 1600_func fast: hold -0.00396729 ps, under 0 ps
    MISS flat exact padauk_rel_eco final 1600_shift fast: hold -0.00396729 ps, under 0 ps
    MISS 8 lines, worst hold -0.00396729 ps (flat exact padauk_rel_eco final func fast), limit 0 ps
    make: *** [Makefile:587: flat] Error 1

    make eco-check
    MISS eco exact 1600_func fast: hold -0.00396729 ps, under 0 ps
    MISS eco exact func fast: hold -0.00396729 ps, under 0 ps
    MISS 4 lines, worst hold -0.00396729 ps (eco exact 1600_func fast), limit 0 ps
    make: *** [Makefile:243: eco-check] Error 1

These two failures are the test that failed before the layout was mended.
The base block's flat timing passed at +0.140 ps.

The paths
---------

At FF the flow's timer read seven endpoints of release-10's base block
under 1.5 ps, all north inputs: ``u_north.out_used[1]`` +0.14 ps, then
``u_north.in_store`` 178, 62, 82, 158, 116 and 94 from +0.41 to +1.24 ps.
The metal change's block read each 0.144 ps lower: the budgets count from
the register nearest the mean clock arrival, and at FF the flat timing
takes ``u_probes.g_entry[7].data_q[69]`` on the base block and
``u_probes.g_entry[8].seq_q[6]`` on the metal change's.

The path to ``out_used[1]`` runs from the port's buffer (BUFx4f, shared
with the setup path to ``u_north.out_rd[0]``, +11.4 ps at SS) through a
hold cell (HB1xp67), an OR4x1 whose inputs the ECO stage's input swap has
already turned, and an OAI21xp5 to an SDFHx2 SLVT register; its setup at
SS is +14.4 ps through the last three cells. Setup and hold share every
gate of it. One cell changed at a time on release-10's block (flow's
timer, hold at FF / setup at SS at the path's end):

- the register as SDFHx2 LVT -1.17 / +10.9 ps, SDFHx1 LVT -1.10 / +8.5,
  SDFHx1 SLVT -0.49 / +14.4, SDFHx3 SLVT -1.76 / +13.6 (hold from +0.14);
- RVT twins, which the sign-off's libraries hold and the flow reads for
  buffers only: the OAI21 +1.05 / +10.1, the OR4 +1.86 / -3.5, the hold
  cell +2.62 / +6.3 ps;
- the OAI21 as OAI21xp33: +0.37 / +12.6 ps.

Each ps of hold costs 3 to 10 ps of setup on this path. The sign-off read
the path's setup at +15.5 ps on the base block and +11.5 ps on the metal
change's, 3.5 ps above each block's worst (+12.0 and +8.0 ps), so only
the OAI21xp33 keeps every setup figure of run ``release-10``.

Builds
------

A new last step of the ECO stage, after the clock leaf step, tries at FF
slower variants of each cell on every hold path under 1.5 ps and keeps at
SS the variants of the largest gain until the path reaches 1.5 ps, where
every path through the cell keeps 12 ps of setup, two rounds.

``h1`` (``runs/h1/hold_trim_reroute.tcl`` in place of
``flow/top/hold_trim.tcl`` at commit ``40ba6ab``): every weaker drive of a
gate's own outline, whose pins may differ, with the changed cells' signal
nets routed again. Seven cells: the OAI21 before ``out_used[1]`` as
OAI21xp33, the inverters before ``in_store[178]`` and ``[94]`` as INVxp33
and before ``[62]`` as INVxp67, and the OAI22 gates before ``[62]``,
``[116]`` and ``[158]`` as OAI22xp33. The flow's timer read the base
block's flat hold at +0.34 ps and the metal change's at +1.23 ps
(``eco-check`` +1.2 ps), and the worst setup at SS at 1.6 GHz +11.6 and
+11.4 ps. The sign-off read +8.7 ps of setup on the base block (from
+12.0) and +8.9 ps on the metal change's, hold +2.1 ps on both. The router
pass changed the capacitance of 526 nets in the flow's extraction, the
north clock tree's root net and a leaf among them, and the sign-off's
reference register at SS moved from ``u_link_2.live[3]`` (late clock
arrival 480.2 ps) to ``u_groups.g_slot[48].slot_q[15]`` (484.4 ps), 3.3 ps
off every north input's setup. Not kept. The script was put under
``runs/h1`` after the build; run again on a copy of release-10's block
it changes the same seven cells.

``h2`` (``flow/top/hold_trim.tcl`` at ``40ba6ab``): only an SLVT cell's
LVT twin and a weaker drive whose every pin shape holds the present
cell's, so that every wire still lands on its pin and none is routed
again. OAI21xp5 to OAI21xp33 qualifies (the B pin grows from 0.106-0.171
to 0.106-0.200 um, the others are the same); INVx1 to INVxp67 or INVxp33
and OAI22xp5 to OAI22xp33 do not. One cell changed, the OAI21 before
``out_used[1]``; the block's nets in the DEF are release-10's, and the
flow's parasitics differ from release-10's only in that cell's name.

=====================================  ==========  ==========  ==========
figure                                 release-10  ``h1``      ``h2``
=====================================  ==========  ==========  ==========
flat hold at FF, base block            +0.140 ps   +0.336 ps   +0.373 ps
flat hold at FF, metal change          -0.004 ps   +1.227 ps   +0.229 ps
``eco-check`` hold at FF               -0.004 ps   +1.227 ps   +0.229 ps
flat setup at SS, 1.6 GHz, base        +11.4 ps    +11.6 ps    +11.4 ps
sign-off setup 1.6 GHz, base           +12.0 ps    +8.7 ps     +12.0 ps
sign-off hold, base                    +1.8 ps     +2.1 ps     +1.8 ps
sign-off setup 1.6 GHz, metal change   +8.0 ps     +8.9 ps     +8.0 ps
sign-off hold, metal change            +2.1 ps     +2.1 ps     +2.1 ps
=====================================  ==========  ==========  ==========

On ``h2`` the sign-off's own reading of ``out_used[1]`` moved from +15.5
to +13.9 ps of setup and from +1.9 to +2.5 ps of hold on the base block,
and from +11.5 to +9.9 ps and +2.5 to +3.1 ps on the metal change's; every
other path reads as in run ``release-10``. ``make flat`` on both layouts
and ``make eco-check`` passed. ``h2`` is release 1.4's ECO stage (run
``release-11``).

What is not reached
-------------------

The step's floor of 1.5 ps is not reached: ``out_used[1]`` has no other
variant that keeps its setup, and the ``in_store`` paths' inverters and
OAI22 gates have only variants whose pins differ, which would need their
nets routed again (``h1``). By the flow's timer the worst hold at FF is
+0.37 ps on the base block and +0.23 ps on the metal change's, with the
register the budgets count from unchanged; a change that moves a clock
net's load may change that register and these figures by up to about
1 ps.
