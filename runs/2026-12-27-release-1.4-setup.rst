Release 1.4: setup at 1.6 GHz on the north inputs
=================================================

Run ``release-9`` signed release 1.4 off with +4.6 ps of setup at SS at
1.6 GHz on the base block (``padauk_rel_1600``) and +4.5 ps on the metal
change's (``padauk_rel_eco_1600``), against +5.5 and +5.2 ps in release
1.3. The builds below start from release-9's block after the ECO stage's
slew step (the same files as its ``5_eco``) and change only the end of the
ECO stage; the tile, the block up to that step and the metal change's
mapping (97 spares, 183 nets, the same net list) are release-9's. Figures
are the sign-off's ``--only`` runs at 1.6 GHz, each with its own
``--out``, unless marked as the flow's timer.

The paths
---------

At SS the sign-off read eleven endpoints under +6.5 ps on the base block,
all north inputs: ``prb_out_ready`` to ``u_north.out_rd[0]`` (+4.6 ps),
then ``prb_in_data`` into ``u_north.in_store`` (+5.1 ps at
``in_store[152]``, +5.2 at ``[47]``, +5.4 at ``[20]``, +5.5 at ``[159]``).
The flow's timer, one corner a session and with the sign-off's
constraints, read the same paths within 1.4 ps (+4.60 ps at
``out_rd[0]``). At FF the sign-off read 12 to 16 ps of hold on these
endpoints, and the flow's timer 2.1 to 2.4 ps less on the four compared.

An ``in_store`` path runs from the port's BUFx4f through a hold cell, an
inverter and an OAI22 to a hold cell at the D pin, LVT cells all but one
or two. The path to ``out_rd[0]`` runs from the port's buffer (held, since
every port's buffer is) through an AOI21, a BUFx6f of fan-out 7, an XOR2,
a NOR2 and a BUFx2 hold cell, all SLVT already, and shares the port's
buffer with the hold path to ``u_north.out_used[1]`` (+1.07 ps at FF by
the flow's timer, +3.8 ps by the sign-off).

SLVT twins
----------

An LVT cell's SLVT twin has the same outline and pins, so no wire moves. A
new ECO step after the slew step (``flow/top/setup_lift.tcl``) tries each
LVT cell on every path under a setup target at SS, and at FF keeps a twin
only where every hold path through the cell keeps the 5 ps hold margin,
two rounds. With a target of 8 ps (build ``l1``, the flow's timer) it
gave 26 cells their twins and gave 4 back (hold cells whose hold read
-0.2 to 2.5 ps as SLVT); every path but ``out_rd[0]``
then read +8.0 ps or more, and ``out_rd[0]`` still +4.60 ps.

``out_rd[0]``'s data path
-------------------------

Timer sessions on release-9's block and on ``l1``'s, where that path is
the same, changed one cell of it at a time (the flow's timer, setup at
SS):

- inputs swapped: XOR2 +4.01 ps, NOR2 +2.13 ps, AOI21 +3.10 ps, each worse
  than +4.60;
- other sizes: XOR2x1 +2.53, XOR2x2 -0.13, BUFx8 -0.38, BUFx12f +2.72,
  NOR2x1p5 +1.96, NOR2x2 -3.52, the register as SDFHx2 to x4 +4.19, +3.23,
  -1.46, the hold cell as HB1xp67 +3.99 ps; a larger cell loads the
  shared buffer more;
- the hold cell taken out: hold at FF 13.3 ps less its 10.5 ps, about
  2.8 ps, under the 5 ps margin; with wires estimated, giving that hold
  back by making the path's SLVT cells LVT cost 4 to 5 ps at SS for each
  ps at FF, so that three such cells left setup at -2.7 ps.

Setup and hold on this path share every gate, so the data path has no
room left; the register's own clock has. Its output paths had 21 ps of
setup at SS, and its leaf (``clknet_leaf_1_north_feed``) is one of 21 of
the north group's feed, whose drivers stand 4 to 5 um apart along the
band and arrive up to 18 ps apart at SS.

A later clock leaf
------------------

A second new step (``flow/top/setup_skew.tcl``), after the twins, takes a
register whose path still reads under the target with no cell left for a
twin, tries every leaf of its own tree within 30 um at SS, and keeps the
one with the most setup at its input while its own paths keep the target;
at FF the move stays only where its input and output keep the 5 ps hold
margin, and the two clock nets are routed again. On ``l1``'s block
(build ``l2``) ``out_rd[0]`` moved from leaf 1 to leaf 5, 23 um away:
+9.31 ps at SS and 7.07 ps of hold at FF by the flow's timer.

The move changed the registers that the budgets count from. The
constraints take, at each corner, the register nearest the mean clock
arrival as every port budget's reference, and the move shifted the means
by some thousandths of a ps (one register 6 ps later and the 37 others
on leaf 5 about 1 ps later, among 8,661) for other registers to be
nearest: at SS ``u_link_2.live[3]`` in
place of ``u_probes.g_entry[0].data_q[43]``, at FF
``u_groups.g_slot[44].slot_q[10]`` in place of ``u_link_5.err[1]``. A
reference is chosen by the midpoint of its early and late arrivals, and
the new ones' early arrivals differ from the old ones', so that the
ports' hold at FF fell by about 2 ps: ``u_north.in_store[178]`` +3.8 to +1.8 ps,
``u_north.out_used[1]`` +3.9 to +1.9 ps. The metal change's block, whose
extra cells move its means, drew other registers again
(``u_groups.g_slot[5].slot_q[15]`` at SS, ``u_flush.last_seq[507]`` at
FF) and read the same north paths 4 ps lower at SS than the base block.

``l2`` by the sign-off: base block setup +10.6 ps (``in_store[63]``), hold
+1.8 ps (``in_store[178]``), port register skew 27.05 ps of 31.25
(``clocks`` 16 of 16, ``electrical`` 13 of 13, ``slack`` 36 of 36); metal
change's block setup +6.6 ps (``in_store[63]``), hold +2.1 ps (the scan
path into ``u_link_1.tok_data[22]``, as in release-9).

The target
----------

Since the reference register moves the north inputs' reading by up to
4 ps between the two block layouts, the twins' target was raised to 12 ps
(build ``l3``): 111 cells got their twins and 24 were given back, and the
clock step moved ``out_rd[0]`` to leaf 5 again and ``u_north.out_rd[7]``
from leaf 9 to leaf 10 (+0.6 ps). By the sign-off: base block +12.0 ps
setup (``in_store[20]``, whose shared hold cell keeps LVT), +1.8 ps hold;
metal change's block +8.0 ps setup, +2.1 ps hold. That is the release's
ECO stage (commit ``b63507a``).

On ``l2``'s block the flow's timer then read four hold paths under 0.5 ps
at FF (``u_north.out_used[1]`` -0.26 ps, ``u_north.in_store[178]``,
``[62]``, ``[82]``). A step that gives such a path's end register another
size or flavour by the hold step's rule (the most hold whose own paths
keep 3 ps of setup at SS) was tried after the leaf step on the release's
block (build ``l4``, ``runs/l4/hold_ends.tcl`` at FF and then SS on a
copy of run ``release-10``'s ``5_eco``): it made
``out_used[1]`` an SDFHx4 LVT and ``in_store[178]`` an SDFHx4 LVT, and the
sign-off read base block +8.8 ps setup and +2.0 ps hold, metal change's
block +4.8 ps setup (under release 1.3's +5.2 ps) and +2.1 ps hold. It was
not kept, and the base block's hold at FF stays 0.3 ps under release-9's.

=========  ================================================  ==========  =========  ==========  =========
build      change                                            base setup  base hold  ECO setup   ECO hold
=========  ================================================  ==========  =========  ==========  =========
release-9  (start)                                           +4.6 ps     +2.1 ps    +4.5 ps     +2.1 ps
``l1``     SLVT twins to 8 ps                                +4.60 ps (flow's timer, ``out_rd[0]``)
``l2``     ``l1`` and ``out_rd[0]`` on a later leaf          +10.6 ps    +1.8 ps    +6.6 ps     +2.1 ps
``l3``     twins to 12 ps and the leaf step                  +12.0 ps    +1.8 ps    +8.0 ps     +2.1 ps
``l4``     ``l3`` and other end registers for hold           +8.8 ps     +2.0 ps    +4.8 ps     +2.1 ps
=========  ================================================  ==========  =========  ==========  =========

The release's figures are those of run ``release-10``, which rebuilt
everything from commit ``b63507a`` (its own record).
