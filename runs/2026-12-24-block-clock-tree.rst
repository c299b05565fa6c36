Block: the first clock trees
============================

The block's tree (``flow/top/cts.tcl``) is built on the placed block with the
routed tile's views, whose clock arcs carry the tile's insertion delay
(186 to 218 ps at SS, 112 to 126 ps at FF). In CI run ``ci-1`` it gave:

.. code-block:: text

   stage 3_cts: wns max -63.26
   tns max -7356.86
   worst slack min -84.51
   [INFO CTS-0901]  Latency 243.1 - 539.7 ps, skew 296.6 ps (clk_core, tile pins included)
   [INFO CTS-0901]  Latency 344.7 - 355.0 ps, skew 10.3 ps (clk_cfg)
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 4560 hold buffers.

Arrivals at single clock pins, read from that tree (ps, the midpoint of
early and late):

.. list-table::
   :header-rows: 1

   * - pin
     - SS
     - FF
   * - mean of the block's registers (the port budgets' reference)
     - 444
     - 272
   * - north interface, ``u_north.in_store[55]``
     - 530
     - 356
   * - group table, ``u_groups.a_valid``
     - 440
     - 270
   * - channel register of tile 0
     - 444
     - 275
   * - clock pin of ``u_tile_0``, ``u_tile_7``
     - 264, 239
     - 171, 149

The tiles' pins arrive about one insertion delay ahead of the band, as
intended, but the north end band, 270 um from the root in the band, is
clocked 85 ps after the mean at both corners. Its inputs then need 85 ps more
than the minimum delay of zero for hold, and the hold buffers that repair
adds cost the same paths their setup at SS: -63 ps on ``prb_in_data`` to
``u_north.in_store``, -84.5 ps hold at FF on the same ends. A second tree with
``-max_skew 10`` in place of 30 came out the same, so the limit is not what
holds the tree back.

Next: balance the north end band against the mean, either by a clock trunk
of our own from the band to the north band with its buffers placed in the
channels (the plan's spine), or by moving the root toward the middle of the
block's height, and repair hold on the north inputs only after setup is met.
The block's routing overflows at its north-west corner (GRT-0116) and waits
for this.

Two experiments followed. The first (cts-2) is kept: its change is
deterministic (the same figures in two runs) and its placement has 0 ps
worst slack. The second (cts-3) was not kept:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - tree
     - after the tree
   * - cts-2
     - north region 12.96 um short of each end of the north band, so that
       the tree's buffers can stand there
     - 234 to 494 ps
     - hold +1.6 ps (met); setup -44.9 ps from ``u_north.out_rd`` through the
       two-entry read mux to ``prb_out_data``
   * - cts-3
     - cts-2, and ``prb_out_data`` straight from an output register with a
       spare register behind it
     - 231 to 490 ps
     - hold +1.2 ps; setup -79.8 ps on the probe buffer's 16-entry read in
       the band; placement -74.0 ps (-8.6 ps in ``ci-1``)

The first confirms the diagnosis: with room for its buffers the north band's
clock comes back to the mean and hold is met. The second moved the worst
path into the band, where placement varies from run to run by as much as
the miss; the probe buffer's read wants a register stage of its own before
the block can be judged on its tree.
