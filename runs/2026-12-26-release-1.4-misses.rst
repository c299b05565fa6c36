Release 1.4: the misses of run release-8
========================================

Run ``release-8`` left release 1.4's block with four misses that the layout
had to mend: 21 ``scan_en`` pins over the slew limit (both grades), the
port register skew at 1.6 GHz (31.8 ps, 0.6 ps over), the metal change's
taps slowing base paths into the merge tree (-26.3 ps at 1.6 GHz by the
flow's timer), and the metal change's floorplan check. The builds below
(``t8`` to ``t14`` in the runs table) start from release-8's routed block
(``4_route``) except ``t8``. Figures are the sign-off's ``--only`` runs of
``padauk_rel_1600`` and ``padauk_rel`` (each with its own ``--out``)
unless marked as the flow's timer.

``scan_en``
-----------

``scan_en`` is held by case analysis in both modes, so the repairs build its
tree by fan-out alone. In release-8 one net of it drove 19 SE pins over
124 x 171 um from the BUFx4f that the ECO stage's slew step had put halfway
along it; the sign-off read 0.696 ns where the flow read 0.514 ns. The ECO
stage now splits each ``scan_en`` net whose slew reads over 200 ps by
place: halves across the longer side of the loads' box, a BUFx4f at the
load nearest a half's middle. Split down to 12 loads within 50 um with a
buffer at every half (``t9``), one net in the channel between tiles 5 and
6 took 13 buffers, and three link legs through that channel were routed
round them, 154 to 245 um and 126 to 246 um (slews 0.47 and 0.39 ns, and
-6.2 ps at 1.6 GHz on the leg from ``u_north.probe_in_data[35]``). Split
down to 16 loads within 80 um, with a half near the net's driver left on
it (``t10``), two nets took 10 buffers and no leg moved.

The north clock group
---------------------

The sign-off's sinks put the north interface's registers 21 ps before the
mean of the port registers at SS (the earliest, ``u_north.credit_q``,
31.8 ps). One delay cell more for the group, asked of the tree stage's
balancing rounds as an offset (``t8``, from placement), moved the top's
mean enough to change the tiles' delay buffers; the tree stage's repair
then took another way and the routed block read -206 ps (the flow's
timer), and ``t8`` was stopped. Added once the rounds were done (``t8b``,
commit ``0406313`` on a side branch, not merged), the cell left the tiles'
buffers as they were, but the tree stage's repair still took another way
(-337 ps after the tree, -19.4 ps at global route), and the ECO stage
stopped where its slew step would have put a buffer on a held spare flop's
scan net; that step now leaves such nets alone. Added after routing, before the chain's
head (``t9``), a BUFx4 put the group 24.3 ps later at SS and about 15 ps
at FF: the hold padding that the north inputs then needed at FF cost them
more setup at SS than the clock gave (``u_north.in_store[47]`` -5.8 ps,
``u_north.out_used[1]`` hold -1.0 ps). A timer session on release-8's
block tried other cells at the chain's first stages: ``north_chain_0`` as
a BUFx6f puts the group 4.5 ps later at SS and 0.4 ps at FF. That is the
ECO stage's choice from ``t10`` on; ``clocks`` passed on ``t10``
(16 of 16 items).

Slews after the ECO stage
-------------------------

``t10`` left one pin over the limit: the input of a slew buffer whose net,
60 um from its driver across the channel between tiles 5 and 6, was routed
in 279 um (0.322 ns against 0.32). Putting every slew buffer a third of
the way from its driver instead (``t11``) moved the layout enough for
another net to read 0.529 ns and ``u_north.out_used[1]`` -0.06 ps hold, so
that was not kept. The ECO stage's last step (``flow/top/slew_fix.tcl``)
instead routes anew, at SS, a net whose slew reads over 240 ps and whose
route is half again as long as its pins' box; on ``t10``'s block it routed
that net in 62.5 um (``t12``), and ``electrical`` passed at both grades.

The view path's hold by the flow's timer
----------------------------------------

The sign-off read +2.0 ps of hold from ``prb_out_ready`` to
``u_north.out_used[1]`` on ``t10``, but the flow's timer, which the flat
timing and the metal change's own checks use, read -0.8 ps, and the ECO
stage's view step found no delay cell that the path's 11 ps of setup at SS
allowed. A new step (``flow/top/hold_swap.tcl``) swaps an input of a gate
with interchangeable inputs on such a path where that gives the most hold
at FF and setup at SS keeps 3 ps: the path's OR4 input A changed places
with D, -0.81 to +0.92 ps at FF and 11.9 ps of setup at SS (``t14``,
``t10``'s block with the step and the slew step in the flow's order).

The metal change's taps
-----------------------

The change took ``enq_seq[0]`` after the base's INVx1 on the paths into the
merge tree, 30 um from the flush counters, where two of its gates' inputs
cost those paths about 60 ps at 1.6 GHz (-26.3 ps in release-8). Made by a
spare inverter on the register's QN, it left ``enq_seq[2]``'s tap as the
worst (-4.6 ps on ``t10``); every bit of ``enq_seq`` now comes from a spare
inverter beside its register, and the change's worst base path at 1.6 GHz
is +6.8 ps (``t14``, the flow's timer). The change takes 97 spares and
reroutes 183 nets; the frozen table's except list was generated again from
its net list.

The metal change's floorplan check measured the band's ``clk_cfg`` spare
flops' scan wire from the cell that drives their scan input. On the routed
block that is a repair buffer 69.8 um away in the band, so it read as a
run inside the band over 60 um; it now measures from the flop before it,
back through buffers, as the base's check on the placed block does.

=========  =====================================================  =========  =========  ================
build      change                                                 setup      hold       electrical
=========  =====================================================  =========  =========  ================
release-8  (start)                                                +2.8 ps    +2.0 ps    21 pins over
``t8``     north cell as a tree offset, first ``scan_en`` split    stopped after routing (-206 ps, flow)
``t8b``    north cell after the tree's rounds                      stopped in the ECO stage
``t9``     north BUFx4 after routing, ``scan_en`` split            -6.2 ps    -1.0 ps    3 pins over
``t10``    ``north_chain_0`` BUFx6f, fewer ``scan_en`` buffers     +4.6 ps    +2.0 ps    1 pin, 0.322 ns
``t11``    slew buffers at a third                                 not kept   -0.06 ps   5 pins over
``t12``    ``t10`` and the slew step                               pass       pass       pass
``t14``    ``t10``, the hold swap and the slew step                pass       +2.1 ps    pass
=========  =====================================================  =========  =========  ================

Setup and hold are at 1.6 GHz for ``t8`` to ``t11`` and at 1.5 GHz for the
hold of ``t14``. ``t13`` tried the hold swap on ``t12``'s block, out of the
flow's order, and is not the release's. The builds from release-8's
``4_route`` reuse its tile and its block up to routing (the tile, rebuilt
from the same inputs in ``t12``, came out byte for byte the same); the
release's figures are those of the run that rebuilt everything (README,
section *Status*).
