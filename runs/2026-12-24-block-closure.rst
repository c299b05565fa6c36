Block: from the first tree to a routed, timed block
===================================================

The runs of this record took the block from its first clock tree (cts-2,
setup -44.9 ps, routing overflowing at the north-west corner) to a routed
block that meets setup and hold by the flow's own timing on extracted wires.
Each row names the commit whose files made it; the flow is deterministic
(two runs of one commit gave the same figures to the picosecond).

.. list-table::
   :header-rows: 1
   :widths: 12 10 40 38

   * - run
     - commit
     - change
     - result (SS setup, FF hold, by the flow)
   * - route-b1
     - 4aa0920
     - band sized from the top's whole area at 60% (51.84 um; at 21.6 um
       10,000 of the top's cells had spilled into the pin stubs, whose
       routes overflowed); stubs blocked, channels and end bands softly;
       north end band 8.64 um, its pins over its region; rows kept 0.216 um
       off the tiles; tile clock pin inside the outline (it had widened the
       abstract's obstructions over every band pin: 1,500 router
       violations); tree built for balance (built for timing it clocked the
       north band 230 ps late); no repair_design on global routes (it read
       most nets over the tiles as too long for their neighbours and added
       70,000 buffers)
     - routed, 0 violations; setup -190 ps, hold +5.9 ps
   * - route-b2
     - 695a458
     - the north band and the channels of tiles 5 to 7 fed by own chains of
       buffers from the root, tuned with delay cells to the band's mean
       (they came 90 to 145 ps late by global routes); clk_cfg delayed to
       clk_core's mean (270 ps early at first); M8 and M9 straps centred
       under their own rail's bumps (they lay 0.8 um off, under the other
       rail's pads); hold repaired once
     - 0 violations; setup 0.0 ps, hold -39.8 ps
   * - route-b3
     - 4473ef6
     - own trees below the far groups' chains, their buffers in the groups'
       regions, tuned at the fast corner; the north interface's input
       handshake registers 20 ps early; every port buffered (the sign-off
       asks for it), the west and east ports' buffers fixed at the die's
       edge; the band's registers toward the north in a region at the
       band's north edge (placement had drawn them up to 370 um north); hold
       repaired only on extracted routes in the new ECO stage (repaired on
       global routes, it padded outputs that met hold by 20 ps with 100 ps
       of delay cells); tile pins with 30 ps of hold and 40 ps of setup
       margin for the block's tree (0a7b10d)
     - 0 violations; setup 0.0 ps, hold +5.4 ps
   * - route-b4
     - fb9a704
     - M7 straps at 5.4 um, M8 at 12.5 um, M8 and M9 2 um wide (the first
       full sign-off of the block dropped 3.1% VDD and 3.6% VSS of its
       2.0%); scan_en tree made of BUFx4f in the ECO (a delay cell there
       drove SE pins at 0.40 ns, over 0.32 ns)
     - 0 violations; setup 0.0 ps, hold +4.6 ps

The first whole sign-off of the routed block (run signoff-block-1, layout
of 4473ef6) passed slack in every mode and corner, routing, LVS, DRC,
coverage, gatesim, power and the mutants, and failed on four items that
the later commits address:

.. code-block:: text

   FAIL  structure    fail unread_input: 22 unread inputs not listed under [[allow]]
   FAIL  electrical   fail slew/func/SS: 55 pins over; worst u_north.out_data_q[75]$_DFF_P_/SE 0.4036 ns (at most 0.32)
   FAIL  rtl          error registers: 3 of 8225 registers' next states are undecided: u_status.token_count[1:3]
                      fail macros: 32 of 1680 macro inputs differ from the RTL: u_tile_7/scan_in[0], ...
   FAIL  ir           fail drop/VDD: 3.125 % (at most 2), 21.9 mV at u_tile_7 (62.829, 539.64)
                      fail drop/VSS: 3.5523 % (at most 2), 24.9 mV at u_tile_0 (62.829, 36.72)
   PASS  slack        36 of 36 items passed

Flat timing of route-b4, with each tile's netlist and parasitics in place
of its view (make flat): setup +1.1 ps at SS, hold -1.3 ps at FF, on
``u_north.out_store`` to ``prb_out_data``. Flat, the port budgets count from
a mean arrival that takes in the tiles' registers too.

The equivalence run of the final block netlist (5_eco, route-b4) against
the RTL, tiles as boxes: EQUIVALENT, exit 0, in 4.5 s.

Whole sign-off of both levels at 4a55bde
----------------------------------------

The layout of route-b4 with the tiles' scan inputs gated in the ECO stage
(setup +13.0 ps, hold +4.5 ps by the flow). Runs ``signoff-tile-3`` and
``signoff-block-3`` (both with ``--record``; figures in runs/signoff.csv):

.. code-block:: text

   rel_tile:   SIGNOFF PASS rel_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
               setup_slack_ns=0.00949 hold_slack_ns=0.007007 power_mw=13.239; IR 0.18 % VDD, 0.19 % VSS

   padauk_rel: PASS  slack        36 of 36 items passed
               PASS  clocks       16 of 16 items passed      (latency 410 ps, skew 50.7 ps, port skew 30.1 ps)
               PASS  equiv        6 of 6 items passed
               PASS  rtl          6 of 6 items passed
               PASS  lvs          7 of 7 items passed
               PASS  drc          3 of 3 items passed
               PASS  mutants      2 of 2 items passed
               PASS  levels       1 of 1 items passed
               FAIL  electrical   fail slew/func/SS: 1 pins over; worst rebuffer5164/A 0.3327 ns (at most 0.32)
               FAIL  ir           fail drop/VSS: 2.1653 % (at most 2), 15.2 mV at u_tile_0 (62.829, 36.72)
               SIGNOFF FAIL padauk_rel (not signed off): 27 passed; failed: ir, electrical
               setup_slack_ns=0.009442 hold_slack_ns=0.00138 power_mw=119.26; IR 1.81 % VDD, 2.17 % VSS

The two misses are listed in signoff/pending. The VSS drop lies at the south
end of tile 0: the first VSS bump row stands 52 um from the edge and the M8
straps began at the first bump row (27 um). Starting M8 at the south edge
(tried on a copy of the build) changed the routes and cost 31 ps of setup; a
second M9 strap under each pad could not be defined on the same layer of the
grid, and the layers allow no M8 or M9 wider than 2 um. The slew miss is one
175 um two-pin hop in the west port column whose end the flow's own
extraction reads under the limit.
