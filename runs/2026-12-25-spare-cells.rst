Spare cells in the base layers
==============================

Release 1.1 has no spare cells, so a fix after tapeout would need new base
layers. Both levels now get clusters of spares at the end of their place
stage (``flow/spares.tcl``, called from ``flow/tile/place.tcl`` and
``flow/top/place.tcl``), after the last detailed placement. The step
creates each cluster's cells at its point, locks every other cell, runs one
detailed placement and then compares every functional cell's location and
orientation with its place before the step; the stage stops if one moved.
None did (34,314 cells of the tile, 39,939 of the block). Spares stay FIRM
from then on. Gate inputs go to the cluster's tie cells in turn, gate by
gate, and outputs stay open; gates and tie cells are dont_touch at once.
Spare flops have D on a tie-low cell, CLK on the clock's port net before
the tree is built, and SE on the scan enable of the chain flop they follow.
They are dont_touch only after the tree (``hold_spare_flops`` in both
``cts.tcl``).

Each spare flop is stitched right after a nearby chain flop whose scan
output runs straight to the next SI. The chain is picked by count: only a
chain shorter than its clock's longest may take one (any chain, once all
are equal), and of those the pair of spare and chain flop nearest to each
other goes first. The spread of a clock's chain lengths thus never grows,
and no spare stands more than 7.9 um from the flop before it.

The kit's libraries (ASAP7 7.5-track, LVT, SLVT and RVT) have no 2-input
multiplexer. The large clusters carry 20 AO22 and 12 inverters instead; an
AO22 with an inverted select is a multiplexer. All spares are LVT.

Mix and counts
--------------

.. list-table:: Cells of one cluster
   :header-rows: 1

   * - kind
     - where
     - gates
     - ties
     - scan flops (SDFHx1)
   * - tile
     - 12, four rows of three, one row in each chain's band
     - 3 INVx2, 2 BUFx2, 4 NAND2xp5, 3 NOR2xp33, 2 AO21x1, 4 AO22x1,
       2 OAI21xp5, 2 OAI22xp5
     - 1 TIEHI, 1 TIELO
     - 1, ``clk_core``
   * - large
     - by the middle of the cells of ``u_flush``, ``u_probes``,
       ``u_groups``, ``u_mask``, and of ``u_regs`` in each edge column
     - 12 INVx2, 6 BUFx2, 2 BUFx4f, 14 NAND2xp5, 12 NOR2xp33, 8 AO21x1,
       20 AO22x1, 8 OAI21xp5, 6 OAI22xp5
     - 3 TIEHI, 4 TIELO
     - 4, 4, 3 and 2 of ``clk_core``; 4 of ``clk_cfg`` in each ``u_regs``
       cluster
   * - small
     - two in each channel, one at each end of the north end band, three
       in the south end band
     - 2 INVx2, 2 BUFx2, 2 NAND2xp5, 2 NOR2xp33, 1 AO21x1, 2 AO22x1,
       1 OAI21xp5, 1 OAI22xp5
     - 1 TIEHI, 1 TIELO
     - none

The floorplan check's table of the build (``make check-floorplan``,
commit ``35691dc``)::

   spares region      INV   BUF NAND2  NOR2  AO21  AO22 OAI21 OAI22 TIEHI TIELOflop_coreflop_cfg  total
   spares tile         36    24    48    36    24    48    24    24    12    12    12     0    300
   spares: 300 in 12 clusters beside 33446 functional cells (0.90%), 0 SLVT
   spares band         36    24    42    36    24    60    24    18     9    12    11     0    296
   spares channel0      4     4     4     4     2     4     2     2     2     2     0     0     30
   ...                 (channels 1, 2, 4, 5 and 6 the same)
   spares column1      24    16    28    24    16    40    16    12     6     8     0     8    198
   spares column3      12     8    14    12     8    20     8     6     3     4     2     0     97
   spares north         4     4     4     4     2     4     2     2     2     2     0     0     30
   spares south         6     6     6     6     3     6     3     3     3     3     0     0     45
   spares: 846 in 23 clusters beside 31149 functional cells (2.72%), 0 SLVT
   ok   spares: the control units' clusters hold 591, 2.99% of the band's 19780 cells
   ok   spares: every cell within 20.6 um of a cluster

The register block's registers stand in the edge columns beside tiles 0
to 3, from 6 to 198 um, not in the band, so its two clusters stand there
(``column1``, about 95 um up in the east column and 106 um in the west),
and ``u_mask``'s beside tile 3 (``column3``). The planned change needs
about 30 gates and 2 ``clk_cfg`` flops beside ``u_regs`` and about 45
gates (10 multiplexers) and 2 ``clk_core`` flops beside ``u_flush`` and
``u_probes``; each of those clusters holds 88 gates, 7 tie cells and 4
flops. The read-data registers stand 114 to 198 um up and the write
address registers 6 to 15 um up, so some of the change's loads lie 20 to
100 um from the ``u_regs`` clusters. The trial of the change on these
spares has not been run.

Scan chains with the spares: the tile's four of 1,372 became four of
1,375; the block's ``clk_core`` chains 0 to 12 hold 3,395 to 3,400 flops
(3,389 to 3,390 before), chains 13 and 14 hold 4,127 (4,118), and the
``clk_cfg`` chain 107 (99). ``make scan-check`` shifted every chain at those
lengths and failed on the cut chain.

The tile's clock tree
---------------------

With two spare flops a cluster (commit ``ab95dc1``, run ``spares-1``) the
tile's tree came out with 691 buffers and 219 to 228 ps of latency, against
399 buffers and 208 to 220 ps in release 1.1. The tree builder, held to its
20 ps skew bound, builds one of two trees for this tile: trial trees of the
placed tile with 1, 2, 3 and 4 spare flops a cluster had 388, 691, 679 and
668 buffers. The deeper tree raised the tile's view insertion delay by
30 ps and its sign-off power by 3%. The tile now has one spare flop a
cluster (``35691dc``): 388 buffers, 195 to 210 ps.

Flow figures
------------

Stage summaries of the flow (both corners in one session, ps; release 1.1
from the logs of its released layout):

.. list-table::
   :header-rows: 1

   * - stage
     - release 1.1 setup / hold
     - ``spares-2`` setup / hold
   * - tile 2_place
     - +26.88 / -19.05
     - +26.88 / -19.05
   * - tile 3_cts
     - +6.48 / +10.00
     - +1.55 / +9.96
   * - tile 4_route
     - +7.00 / +10.02
     - +12.21 / +10.04
   * - block 2_place
     - -104.63 / +7.79
     - -107.19 / +8.03
   * - block 3_cts
     - -184.41 / -68.29
     - -208.10 / -69.63
   * - block 4_route
     - +11.42 / -50.72
     - +18.82 / -62.16
   * - block 5_eco
     - -4.78 / +8.01
     - +3.23 / +9.10

The block's stage report reads both corners at once. Sessions of one corner
each on the 5_eco layout, as the sign-off times, with the 1.6 GHz
constraints: release 1.1 +2.27 ps setup at SS (``prb_in_data[74]`` to
``u_north.in_store[74]``) and +3.01 ps hold at FF; ``spares-2`` +3.23 ps
(``prb_in_valid`` to ``u_north.in_used[1]``) and +5.43 ps. ``make flat``
(the block with the tiles' netlists): 1600_func +9.4 ps setup at SS and
+6.0 ps hold at FF (release 1.1's layout: +2.3 and +3.2 ps).

Tile sign-off at 1.6 GHz (``signoff run signoff/rel_tile_1600.toml``):

.. list-table::
   :header-rows: 1

   * - run
     - setup SS
     - hold FF
     - power
     - cell area
     - verdict
   * - release 1.1 (recorded)
     - +9.6 ps
     - +8.8 ps
     - 14.356 mW
     - 4694.6 um2
     - PASS
   * - ``spares-1`` (``ab95dc1``)
     - +19.1 ps
     - +6.4 ps
     - 14.791 mW
     - 4769.4 um2
     - FAIL on ``record`` only (power over the recorded figure's 2%)
   * - ``spares-2`` (``35691dc``)
     - +24.8 ps
     - +4.4 ps
     - 14.331 mW
     - 4685.9 um2
     - FAIL on ``record`` only (setup over the recorded figure's
       12.5 ps tolerance)

Every other group of both tile runs passed. ``record`` holds release
1.1's figures, which a new base changes. The tile's worst hold path is now
``rel_req_valid`` to ``u_table.req_ready`` (+4.4 ps, an input's path under
the rebuilt tree); release 1.1's was inside ``u_record`` at +8.8 ps.

The block's north inputs
------------------------

The block's worst paths are the north inputs into ``u_north``, in every
build. None of them runs through a spare, a tie cell or a changed scan
net. Their slack follows the north group's clock chain (delay cells of
about 11 ps at FF, chosen by rounding) against the register that their
input delay is referred to, and the delay cells that the ECO stage's
hold repair puts on the inputs' shared nets (``spares-1``: a BUFx2 of
27 ps after ``prb_out_ready``'s port buffer; trial E: an HB4xp67 of 77 ps
after ``prb_in_valid``'s). Each trial below moved them by up to 10 ps,
once by 78 ps, with changes far from the north band:

.. list-table:: One-corner sessions of the 5_eco layout, 1.6 GHz, worst of ``clk_core``
   :header-rows: 1

   * - build
     - tile flops a cluster
     - block clusters
     - setup SS
     - hold FF
   * - release 1.1
     - none
     - none
     - +2.27 ps
     - +3.01 ps
   * - ``spares-1``
     - 2
     - all, one amid the north region
     - -9.74 ps
     - +3.71 ps
   * - trial B
     - 1
     - the same
     - -6.97 ps
     - -5.36 ps
   * - trial C
     - 1
     - none
     - -15.54 ps
     - -2.36 ps
   * - trial D
     - 1
     - none in the end bands
     - -7.14 ps
     - +5.09 ps
   * - trial E
     - 2
     - none amid the north region
     - -75.08 ps
     - +1.31 ps
   * - ``spares-2`` (trial F)
     - 1
     - none amid the north region
     - +3.23 ps
     - +5.43 ps

``spares-2`` is kept: one flop a tile cluster for the tree's sake, and the
north end band's two clusters at its ends, outside the north interface's
region, where they take no room from the repair of those inputs. The
spread of the trials shows that the block's flow leaves its north inputs
within a few ps of their limits by chance of the clock chain's rounding
and of where hold repair pads; a small change to either level can take
them negative. A fix of that belongs to the clock groups' tuning and the
ECO stage's hold padding, not to the spares, and was not tried.

Revised block plan
------------------

The metal change of the strict probe order did not close on the block's
first plan (run record *Release 1.2: the metal change stage*): no spare
stood within 24.5 um of ``axi_rdata[0]`` and ``[1]`` or 24.8 um of the
probe lookup's gates, the band had no ``clk_cfg`` flop, nothing stood
beside the write side of ``u_regs`` in the east column, and the NAND2xp5
and NOR2xp33 spares drove the change's long nets at 150 to 470 ps a stage.
One cluster by the middle of a whole unit cannot serve a unit whose
registers lie 200 um apart.

The block's clusters now stand by groups of a unit's cells (commits
``865448e`` and ``755b860``): ``u_regs``' write side, its read data in each
edge column and its read response, ``u_flush``'s counters and its entries,
the probe entries, each half of ``u_groups``, ``u_mask``, and the probe
lookup, taken as the gates that drive the entries' ``seq_q`` and
``wait_on`` pins. A cluster stands at the cell nearest the median point of
its group, 6 um inside its region's edges; the median keeps a group's few
far cells (``axi_rdata[8]`` stands 60 um below the other low bytes) from
pulling the cluster off the rest. The band's clusters carry 14 AO22 each,
and those by the flush queue and the probe buffer hold ``clk_cfg`` flops
besides ``clk_core`` ones (two and one by the lookup). The block's NAND2
and NOR2 spares are x1, and each channel and end band cluster carries three
BUFx4f. The south end band's three clusters stand by the middle of the
pins of the register port's read data, read address and write channels.
The band's ``clk_cfg`` spares enter the ``clk_cfg`` chain once, 130.6 um
from ``axi_rdata[12]`` in the west column, and stand within 34.3 um of one
another; the floorplan check allows that one entry and 60 um between them
instead of its 20 um. The change's gates then stand a median 2.2 um from
the logic they join (run record of the metal change stage).

Every build of the revised plan moved the north inputs, as the first
plan's trials did. One-corner sessions of 5_eco at 1.6 GHz, worst into
``u_north``, and the read data's ``axi_rdata[0]`` at SS (ps):

.. list-table::
   :header-rows: 1

   * - build
     - against the one before
     - setup SS
     - hold FF
     - ``axi_rdata[0]``
   * - 1 (``865448e``)
     - clusters of 54 cells everywhere, two ``clk_core`` flops a band cluster
     - -6.7
     - +5.8
     - +38.1
   * - 2
     - edge columns' clusters of 31 cells, ``u_groups`` in two clusters
     - -7.1
     - -1.1
     - +49.5
   * - 3
     - 1 with one ``clk_core`` flop a cluster
     - -19.7
     - +2.8
     - +35.1
   * - 4
     - 2 with 14 AO22 a band cluster
     - -7.4
     - -4.5
     - +30.5
   * - 5
     - 4 with one ``clk_core`` and one ``clk_cfg`` flop a band cluster
     - -2.1
     - +0.8
     - +39.5
   * - 6
     - 4 with eight inverters a band cluster
     - stopped
     -
     -
   * - 7 to 10
     - 5 with one flop fewer by ``u_groups``, by ``u_mask``, by the west
       ``u_groups`` cluster or by the lookup
     - -18.7 to +3.2
     - -2.9 to +11.2
     - +44.6 to +62.3
   * - 11
     - 5 with one more ``clk_core`` flop by the probe entries
     - -18.8
     - +4.1
     - +52.1
   * - 12 (``755b860``, kept)
     - 5 with two ``clk_cfg`` flops by the west read data and the read
       response
     - +2.7
     - +5.9
     - +53.1
   * - 13
     - 12 with SLVT AO21 and AO22 in the read data clusters
     - -5.2
     - +8.9
     - +45.9

Rows 7 to 10 give the range of three builds; the fourth stopped like
build 6 (see below). Build 13 shows that even a change of threshold voltage
on eight tied spares moves the north inputs by 8 ps. The kept build is the one whose
north inputs read like release 1.1's, not a plan that holds them there; the
fix belongs to the north group's clock tuning, as noted above. The edge
columns' smaller clusters (builds 2 and after) left the read data 44 to
62 ps of setup against 35 to 38 ps with clusters of 54 cells there.

.. list-table:: The block with spares, first and revised plan
   :header-rows: 1

   * - figure
     - release 1.1
     - first plan (base of 10:23)
     - revised plan (``755b860``)
   * - spares, clusters
     - none
     - 846 in 23
     - 841 in 28
   * - control units' clusters, share of the band's cells
     -
     - 591, 2.99%
     - 501, 2.53%
   * - 1.6 GHz, one-corner setup at SS / hold at FF
     - +2.3 / +3.2 ps
     - +9.4 / +6.0 ps
     - +2.7 / +5.9 ps
   * - 1.5 GHz, one-corner setup at SS / hold at FF
     - +35.6 / +3.2 ps
     - not read
     - +44.4 / +5.9 ps
   * - ``make flat`` 1600_func, setup SS / hold FF
     - +2.3 / +3.2 ps
     - +9.4 / +6.0 ps
     - +2.7 / +5.9 ps
   * - flow, 5_eco stage report (both corners)
     - -4.78 / +8.01 ps
     - +3.23 / +9.10 ps (``spares-2``)
     - -2.93 / +5.25 ps
   * - ``clk_cfg`` chain
     - 99 flops
     - 107 flops
     - 111 flops

On the revised base ``make check-floorplan`` passed (13 of 13 on the block,
14 of 14 on the tile) and failed on each planted defect, ``make
scan-check`` shifted all 16 chains of the block and 4 of the tile and
failed on the cut chain, ``make vt-check`` passed (SLVT 8.9% of the block's
own cells, 27.2% with the tiles) and failed on the all-SLVT tile, ``make
equiv`` proved both levels and failed on both planted gates, and ``make
flat`` passed and failed when asked for 1 ns. The tile was not rebuilt: its
GDS reads ``ec697b318c77e5ca83d23fe9e612143c`` before and after.

What failed or was not run
--------------------------

- The first ECO stage of trial D stopped: its hold padding asked for a
  delay cell before a held port buffer (RSZ-3017). The stage now skips
  held cells there and in its choice of pin (``32a2c9b``), which keeps it
  off spares too.
- The block's ``clk_core`` tree has 835 buffers against 622 in release
  1.1 (latency 255 to 538 ps against 268 to 504 ps), and repair made 208
  flops SDFHx3 or SDFHx4 SLVT (22 before). A default-activity power report
  of the top's own cells at TT read 74.9 mW against 70.1 mW; the spares
  themselves read 0.04 mW. The benches' power of the block was not run.
- Not run on this base: the block's sign-offs at either grade, the Liberty
  check (release 1.1 needed a delay cell for one view arc of
  ``prb_out_ready``), the hand-off views, IR and the bump check, and the
  trial of the change on the spares.
- ``make equiv`` passed on both levels with the spares (tile 4_route,
  block 5_eco) and failed on both planted gates; ``make vt-check`` passed
  (SLVT 29.6% in the tile, 12.1% of the block's own cells, 27.6% with the
  tiles; 30.3%, 9.0% and 27.9% in release 1.1).
- A picture of the band with the spares highlighted was not made: the
  picture script's selection and display commands do nothing without the
  GUI (GUI-0001).
- Revised plan: build 6 and one of builds 7 to 10 stopped in the ECO stage's
  hold session at SS (``hold_paths.tcl``: a property of no object, STA-2200)
  and were not looked into. The kept build's north inputs sit 2.7 ps from
  their limit by chance, as before. The control units' share is 2.53%
  against 2.99% before, just over the check's 2.5%. The block's sign-offs
  were not run on the revised base.
