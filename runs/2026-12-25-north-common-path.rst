Release 1.3: does either timer credit the north inputs' common clock path?
==========================================================================

A north input's launch is an input delay counted from the budgets'
reference register (``-reference_pin``, the register nearest the mean
clock arrival). If a timer removed the derate on the clock path that this
register shares with the capture register, as it does between two
registers, then moving the north end band's feed further down the band's
trunk would buy setup at SS. We measured this before building anything.

Method
------

The release 1.2 routed block (``5_eco``, the layout of run release-6) was
copied, and in the copy the north end band's chain was reconnected from the
clock root to ``clkbuf_4_1__f_clk_core``, four trunk buffers down the path
to the reference register, with the chain's four delay cells removed so
that the band's arrival stays near its old value. The two changed clock
nets were routed again with every other wire held (the metal change's
router session, ``scripts/eco_route_def.py`` and
``flow/top/metal_eco_route.tcl``), extracted (``flow/top/metal_eco_final.tcl``)
and merged to GDS; ``runs/n1/move_tap.tcl`` makes the change and
``runs/n1/north_path.tcl`` reads the path. ``prb_in_valid`` to
``u_north.in_used[1]`` was then read at 1.6 GHz (setup at SS, hold at FF)
in the flow's timer, one corner a session (run ``n1-flow``), and by the
sign-off (``signoff run signoff/padauk_rel_1600.toml --only timing`` on a
project copy whose build held the changed DEF and GDS, run
``n1-signoff``). The same reading of the unchanged block is run
``n1-base``; the sign-off's figures of the unchanged block are release-6's.

Results
-------

=======================================  ============  ============
Reading (1.6 GHz)                        release 1.2   tap moved
=======================================  ============  ============
Setup at SS, flow's timer                +3.6 ps       +33.5 ps
Hold at FF, flow's timer (worst north)   +5.9 ps       -25.4 ps
Setup at SS, sign-off                    +5.5 ps       +35.5 ps
Hold at FF, sign-off (worst north)       +7.5 ps       -24.3 ps
Clock path shared with the reference     35 ps (SS)    193 ps (SS)
Reconvergence pessimism credited         0.0 ps        0.0 ps
=======================================  ============  ============

With the tap moved, the launch reference (a probe store register) and the
north register share the root and four trunk buffers, 193 ps late and
167 ps early at SS, yet both timers print ``clock reconvergence pessimism
0.0000`` on the setup path and on the hold path at FF (sign-off,
``prb_in_data[86]`` to ``u_north.in_store[182]``, 105 ps late against
120 ps early shared). The setup gain is the capture clock arriving later
(about 50 ps), and hold loses the same, as for any skew.

Verdict: neither the flow's timer nor the sign-off credits the common path
between an input's reference register and its capture register. A longer
common path is therefore no lever for the north inputs. What remains is
the capture clock's place against the reference at each corner, how it
scales between SS and FF, and how the hold repair on these inputs spends
setup.

Register group offsets on release 1.2
-------------------------------------

Mean clock arrival of each group, midway between early and late, against
the mean of all 8,411 block registers, on the routed release 1.2 block
(``flow/top/clock_offsets.tcl``, one corner a session, run ``n1-base``).
The tiles count at their clock pin plus the view's insertion delay.

===========  ========  ========  ====================
Group        SS        FF        spread at SS
===========  ========  ========  ====================
band         +2.5 ps   +0.5 ps   -41.3 to +26.6 ps
north        -23.1 ps  -5.2 ps   -32.1 to -11.6 ps
north_link   -12.4 ps  -3.3 ps
link_5       +5.5 ps   +4.5 ps
link_6       +10.8 ps  +10.1 ps
link_7       -11.1 ps  -0.7 ps
u_tile_0     +7.7 ps   +12.4 ps
u_tile_3     +20.6 ps  +17.3 ps
u_tile_6     +20.8 ps  +17.3 ps
u_tile_7     -2.0 ps   +7.9 ps
===========  ========  ========  ====================

The mean is 388.2 ps at SS and 229.6 ps at FF. The north end band stands
at the mean at FF, where its feed's delay cells were tuned, and 23 ps
before it at SS. The reference register that the budgets chose stands
about 9 ps after the mean at SS, so ``u_north.in_used[1]`` is clocked
39 ps (nominal) before the reference at SS, and that, with the 5% derates
on both full paths, is what the north inputs lose inside the block.

Choice of means
---------------

Since the common path is not credited, the means are the capture branch's
scaling between corners (a branch of the main tree, no delay cells), hold
repair that keeps off the deepest north paths, and the compact placement
of the input logic. The runs that tried them are in the run record
*Release 1.3: north interface clock structure*.
