The block's view and one OAI22 arc
==================================

The Liberty check of the layout of ``1a1e97f`` failed on one arc: the
block's view put the rise hold arc of ``prb_out_ready`` 4.32 ps (SS,
undriven) to 4.84 ps (SS, driven), 3.33 and 3.82 ps (TT) and 3.45 ps (FF,
driven) below the routed timing, over the check's 3 ps bound (run
``handoff-3``; run record *1.6 GHz grade: closing one layout at 625 ps*,
section *The Liberty check's remaining miss*). That record left the cause
inside the view writer open. This record finds the arc that the writer
reads differently, and the ECO that takes the path off the port's worst
hold path (run ``view-path-3``, commit ``417bad4``).

Finding the arc
---------------

Sessions of the view's own setup at SS (the routed block of ``1a1e97f``,
its SPEF, the flow's 1.6 GHz constraints, no pin drivers, one corner) with
the derates set to 1.0, so that a delay is the same on both sides. In
each, every arc of one gate on the path from ``prb_out_ready`` to
``u_north.out_used[1]`` was given a delay of 0 ps, the view was written
again, and the timer's hold requirement of the port (clock latency at the
register, less the data delay, plus the library hold time; the worst over
the port's endpoints) was read beside the view's first table entry (both
slews 0):

.. list-table::
   :header-rows: 1

   * - arcs set to 0 ps
     - timer
     - view
     - view less timer
   * - none
     - 302.50 ps
     - 307.05 ps
     - +4.55 ps
   * - the port's BUFx4f
     - 319.46 ps
     - 324.01 ps
     - +4.55 ps
   * - first NAND2
     - 309.85 ps
     - 314.40 ps
     - +4.55 ps
   * - second NAND2
     - 313.60 ps
     - 318.15 ps
     - +4.55 ps
   * - OAI22, every input
     - 310.74 ps
     - 310.92 ps
     - +0.19 ps
   * - OAI22, B1 only (the path's input)
     - 310.74 ps
     - 310.92 ps
     - +0.19 ps
   * - OAI22, A1, A2 or B2 only
     - 302.50 ps
     - 307.05 ps
     - +4.55 ps
   * - AO22
     - 321.56 ps
     - 325.93 ps
     - +4.37 ps
   * - pad buffer (BUFx2)
     - 318.97 ps
     - 323.52 ps
     - +4.55 ps

Only the OAI22's B1 arc moves the difference. The timer's B1-rise to
Y-fall delay at SS has four state conditions in the cell's library, at
9.81, 8.87, 9.81 and 8.23 ps for this slew and load; the timer takes the
fastest, 8.23 ps. Setting the arc to 0 raised the view's requirement by
only 3.87 ps, so the view writer reads that arc at about 3.9 ps, 4.4 ps
under the timer. Why the writer reads it so was not found; it is inside
the writer. With the derates at their constraint values the offset is
4.32 ps, the check's miss at SS.

The timer (no derates, 8 ps uncertainty left out) read the port's two
worst hold paths 1.36 ps apart at SS: ``out_used[1]`` (the OAI22's path)
and ``out_used[0]`` (through another buffer, an AND2 and an
A2O1A1O1I), which the view reads as the timer does. In the 1.6 GHz
hand-off constraints the two stood 1.55 ps apart at SS, 3.09 ps at TT and
1.75 ps at FF, all less than the writer's offset.

Three ECOs
----------

Each was made in the block's ECO stage (the hold step) and judged by the
Liberty check of both levels at all corners, with the port's setup at SS
under the 1.6 GHz constraints of the netlist's copy.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - Liberty check
     - ``prb_out_ready`` setup, SS, 1.6 GHz
   * - ``view-path-1``
     - pad buffer BUFx2 SLVT made HB1xp67 LVT in its place
     - passes at SS; still off at TT (3.33, 3.82 ps) and FF (3.45 ps)
     - not read
   * - ``view-path-2``
     - pad buffer made HB2xp67 LVT in its place
     - passes
     - 0.2 ps: the pad buffer is on the port's setup path too
   * - ``view-path-3``
     - BUFx2 LVT at the OAI22's B1, the latest pin of the hold path that
       the setup path from the port to the same register does not pass
     - passes
     - 12.7 ps; the north inputs' worst, 6.2 ps, is another port's

``view-path-3`` is kept (``flow/top/hold_fix.tcl``, the list
``view_paths``). The stage finds the pin by query: the worst hold path
and the worst setup path from the port to the register, and the latest
input pin of the first that the second does not pass. Its report::

    view path prb_out_ready to u_north.out_used[1]*/D: BUFx2_ASAP7_75t_L at _30716_/B1
    stage 5_eco: wns max -4.78
    worst slack min 8.01

The flow's own worst setup (-4.78 ps, a path from ``clk_core`` to
``clk_cfg`` that the flow reads worse than the sign-off) and hold are
those of ``1a1e97f``. The Liberty check::

    liberty check: 121504 arcs compared, 832 untimed on both sides, 0 over 3 ps or timed on one side only

``prb_out_ready``'s rise hold slack, routed block against view, in ps:

.. list-table::
   :header-rows: 1

   * - corner
     - undriven
     - with the specification's driver
   * - SS
     - 64.98 / 64.98
     - 62.90 / 62.37
   * - TT
     - 37.03 / 37.03
     - 35.90 / 35.41
   * - FF
     - 25.84 / 25.84
     - 25.26 / 24.76

The north interface now agrees within 0.06 ps undriven and 0.69 ps
driven; every arc of the block within 0.91 ps undriven and 1.16 ps
driven, of the tile within 0.58 and 1.32 ps, as before.

What stays
----------

The writer still reads the OAI22's B1 arc 4.4 ps fast; the view is now
right at the port because no worst hold path of the port runs through that
arc. Timed afterwards in the 1.6 GHz hand-off constraints of the netlist's
copy, with the specification's driver, the path through the OAI22's B1 has
16.5 ps of hold slack at FF and 25.1 ps at TT (7.1 and 12.9 ps before). The
worst hold path to ``out_used[1]`` now runs from the port's buffer through
another buffer and NAND2 straight into the AO22, at 9.3 ps (FF), 15.3 ps
(TT) and 32.6 ps (SS), beside ``out_used[0]`` at 8.9, 16.0 and 31.2 ps; so
at TT ``out_used[1]`` is still the port's worst endpoint, by that other
path, which the view reads as the timer does (0.00 ps undriven at TT). A
later layout that put the B1 path back at the port's worst would fail the
check again, which is what the check is for. Other paths
through such cells were not searched one by one; the check compares every
port arc of both levels at every corner, and all agree within 1.32 ps.
