1.6 GHz grade: closing one layout at 625 ps
===========================================

Each run below is a layout of both levels, timed by
``signoff run --only slack`` of both grades' configurations, each with its
own output folder. Figures are the sign-off's at SS (setup) and FF (hold),
at 1.6 GHz unless a column says otherwise. The runs were made from the
working tree on the commits named. The tile is that of ``grade-1`` up to
``grade-10`` (it rebuilt byte for byte in each), and that of ``grade-11``
from there on.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - worst setup, class
     - worst hold
     - 1.5 GHz setup
   * - ``grade-1`` (``b83fc80``)
     - both levels synthesized and repaired at 625 ps, repair's setup
       margin 15 ps (5 and 10 before)
     - tile +11.6 ps (band in), +28.6 ps register to register; block
       -0.9 ps north in, +6.5 ps south in
     - tile +8.9 ps, block +3.5 ps
     - tile +28.3 ps, block +40.8 ps
   * - ``grade-2``
     - the flow times north and south inputs 10 ps inside their budgets;
       oversized delay cells on late paths step down in size
     - +12.1 ps south in, +15.2 ps north in
     - -9.2 ps north in
     - +41.6 ps
   * - ``grade-3``
     - hold misses that repair leaves padded at the D pin by a cell sized
       to the miss, if setup allows
     - +12.1 ps
     - -27.2 ps: repair had taken the north inputs' delay cells out, and
       the D pins, shared with the enables' late paths, had no room
     -
   * - ``grade-4``
     - north margin off; pads on the path's own branch
     - -38.6 ps (flow): 27 ports had lost their buffers in the
       timing-driven placement, and a BUFx2 put back at the pin drove the
       north band's wire
     -
     -
   * - ``grade-5``
     - port nets and buffers held from insertion, north and south input
       buffers BUFx4f
     - +7.3 ps north in, +33.8 ps south in
     - -2.1 ps north in (``in_store[189]``)
     - +38.5 ps
   * - ``grade-6``
     - the flow times the north inputs 4 ps earlier at both edges (its
       two-corner timer read their setup 3 to 7 ps low and hold 3 to 4 ps
       high)
     - +0.3 ps south in, +5.2 ps north in
     - -4.0 ps (``in_wr``)
     -
   * - ``grade-7``
     - pads sized by each cell's delay at SS; HB1 steps down to BUFx2
     - +4.8 ps north in, +4.9 ps south in
     - -1.6 ps (``in_used[1]``)
     -
   * - ``grade-8``
     - SLVT cells on short paths made LVT where setup keeps 1.5 ps
     - +4.8 ps
     - -0.2 ps (``in_used[1]``, ``in_used[0]``)
     -
   * - ``grade-9`` (``768ec42``)
     - the ECO stage ends with a hold step judged in single-corner
       sessions as the sign-off's: a delay cell where setup at SS can take
       it, else another size or flavour of the end register (SDFHx4 gave
       ``in_used[1]`` 5.3 ps more), else SLVT to LVT
     - +4.8 ps north in (``prb_in_valid`` to ``u_north.prb_in_ready``),
       +4.9 ps south in
     - +6.0 ps
     - +38.6 ps
   * - ``grade-10``
     - a delay cell on ``prb_in_valid``'s trunk, ahead of the branch to
       ``prb_in_ready``, taken out and the branches padded instead
     - +5.9 ps north in, +4.9 ps south in
     - +5.1 ps
     - +39.3 ps

   * - ``grade-11``
     - on ``fin-1``'s findings (below): the tile's output buffers BUFx4f at
       their pins and held; the block's north, south and reset input
       buffers at their pins
     - tile +9.6 ps; block +5.2 ps north in, +41 ps south in
     - tile +8.8 ps, block +4.6 ps
     - tile +26.3 ps, block +46.5 ps
   * - ``grade-12`` (``1a1e97f``)
     - the hold step swaps an end register only on paths under 1 ps of
       hold slack; every stage connects the supplies before it is saved
     - tile +9.6 ps; block +5.5 ps north in
     - tile +8.8 ps, block +5.8 ps
     - tile +26.3 ps, block +47.0 ps
   * - ``grade-13``
     - ``grade-12`` with the north inputs' buffers placed by their loads
       again (south and reset at their pins)
     - -17.8 ps north in (``prb_in_valid`` to ``u_north.in_used[1]``)
     - +5.9 ps
     - +23.9 ps
   * - ``grade-14``
     - ``grade-12`` with only ``prb_out_ready``'s buffer placed by its
       loads
     - -109.9 ps register to register
       (``u_north.probe_out_credit`` to
       ``u_north_link.band_probe_out_credit``), -28.6 ps north in
     - +7.8 ps
     - -68.2 ps

``grade-10`` gained 1.1 ps on the north inputs and none on the south, at
0.9 ps of hold, and was not kept. A clean clone of ``768ec42`` rebuilt
``grade-9`` exactly (run ``fin-1``, the same slack to the femtosecond), and
the project's own checks of that layout found three faults that the slack
did not show:

- flat timing at 1.6 GHz missed setup by 2.7 ps at SS from ``u_tile_7``'s
  ``rel_req_ready`` to the block's port: the tile's view gave its BUFx2
  output buffer a small load limit, and the block's repair strung four
  buffers behind it in the channel below tile 7;
- the Liberty check failed on the south inputs (``axi_wdata``,
  ``rst_cfg_n``: driven arcs 3.5 to 12.8 ps off the routed timing), whose
  BUFx4f buffers stood by their loads and left the port nets' wire to be
  lumped into the pins;
- the floorplan check found 32 supply pins unconnected on the placed
  block: the scan output buffers, upsized by repair after the supplies were
  connected.

``grade-11`` fixed the first two. Its Liberty check then failed on
``prb_out_ready``'s rise hold (3.3 to 4.8 ps off, 7 arcs): the hold step
had swapped 59 end registers to chase the +5 ps aim on paths that already
met hold by 3 to 5 ps, and the block's view no longer matched its routed
timing there. ``grade-12`` swaps only where hold is nearly missed and
connects the supplies at every saved stage; it is the grade's layout
(commit ``1a1e97f``). ``grade-13`` and ``grade-14`` tried to clear the
Liberty check's last miss (below) by placement and were not kept: the
block's placement moves its north paths by tens of ps whenever the north
ports' buffers move.

What limits the north and south inputs
--------------------------------------

The aim of +10 ps of setup by the sign-off is missed by 5.2 ps on both
classes. The north handshake registers sit on the north band's own clock
feed, whose delay cells and long chain scale with the corner differently
from the main tree: by single-corner timing they stand 22 ps after the
mean at SS and 17 ps after it at FF, and the 5% derates on about 370 ps of
insertion delay, with only the root in common with the budgets' reference
register, take about 40 ps of the 265 ps that the block has for a north
path. The inputs whose logic is shortest then need delay cells for hold at
FF, and those whose logic is deepest (``prb_in_valid`` through five gates
to ``prb_in_ready``) have none to give. The register port's read path
crosses the band from the south pins to the register block (six repeaters)
and ends in the read multiplexer, whose D pins also take cross-clock hold
padding.

Three further means were weighed and not taken in this release: a register
stage at the north inputs (an RTL change to the probe handshake, which the
grade's plan allows only where the layout cannot close a path at all), a
north clock feed built from cells of the main tree's mix so that it scales
alike, and a second level of clock gates in the register block. The
flow's own timing before the ECO stage missed its +15 ps aim as well:
+8.0 ps at the global route of ``grade-5``, and -28.2 ps on
``prb_out_ready`` by the routed stage's two-corner report of ``fin-1``
(the tile +6.4 ps), which the ECO stage's single-corner hold step and the
sign-off read otherwise.

Hold at FF is +5.8 ps on ``grade-12``, over the +5 ps aim. The 1.5 GHz
grade keeps +47.0 ps of setup on the same layout.

The Liberty check's remaining miss
----------------------------------

On ``grade-12`` the Liberty check passes every arc of both levels but one:
the block's ``prb_out_ready`` rise hold arc, which the block's view puts
4.32 ps (SS, undriven), 4.84 ps (SS, driven), 3.33 and 3.82 ps (TT) and
3.45 ps (FF, driven) below the routed timing; the view is the pessimistic
side. The worst hold path of that port is ``prb_out_ready`` through its
BUFx4f, two NAND2, an OAI22 and an AO22 and a pad buffer to
``u_north.out_used[1]`` (hold slack 63.6 ps at SS under the hand-off
constraints). Single-corner sessions of the view's own setup (the routed
block, its SPEF and the flow's constraints at SS) read that path's hold
requirement at 325.15 ps, and the view holds 329.48 ps. These sessions were
run on it:

.. list-table::
   :header-rows: 1

   * - change in the session
     - timer's requirement
     - view's requirement
   * - none
     - 325.15 ps (``out_used[1]``)
     - 329.48 ps
   * - end register ``SDFHx3`` LVT made SLVT
     - 325.72 ps
     - 330.05 ps
   * - pad buffer BUFx2 SLVT made LVT
     - 321.70 ps (``out_used[1]``), 323.75 ps (``out_used[0]``)
     - 326.03 ps
   * - every side input of the path's gates disabled
     - 324.56 ps
     - 329.28 ps
   * - derates off
     - 302.5 ps
     - 307.05 ps
   * - the path cut at its pad buffer
     - 323.75 ps (``out_used[0]``)
     - 323.75 ps

The view's requirement stays 4.3 to 4.7 ps above the timer's on this one
path whatever its cells, slews and derates, and equals the timer's on the
next endpoint once the path is cut. The cause inside the view writer was
not found. The check keeps its 3 ps bound and fails on this arc; the block
is not changed to hide it (moving the port's buffer back by its loads
passed the check but cost -110 ps of setup on the north link, and padding
the path so that ``out_used[0]`` binds would leave the view's error in
place).
