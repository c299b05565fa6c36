Padauk-REL integration notes
============================

These are the rules that the slices, the fabric and the die's clock and reset
controllers must keep for the block to work as specified, and what chip
integration receives with the block. The block checks some of the rules and
raises an error flag where it can see a breach (the interface specification
lists the flags); the rest it trusts.

The figures below come from the layout of commit ``1a1e97f``, the one
layout that serves both speed grades of the specification (section *Speed
grades*): 1.5 GHz, with ``clk_core`` at 666.7 ps, and 1.6 GHz, with
``clk_core`` at 625 ps. Those marked *handoff-3* are from the hand-off run
of that name and the project's checks made on its files. The hand-off was
written from the working tree before its changes were committed as
``1a1e97f``, so its manifest names ``768ec42`` with the changed files. Those marked *signoff-tile-8*
and *signoff-block-10* are from the whole sign-offs of the two levels at
1.5 GHz, and those marked *signoff-tile-1600-2* and
*signoff-block-1600-1* from the whole sign-offs at 1.6 GHz, all on the same
build. Where a figure depends on the grade, both are given. The few figures
that were not measured again on this layout are marked *handoff-2*, the
hand-off run of the earlier layout of ``0e66a70``. A new layout changes
them, and the hand-off targets read them afresh.

The present layout, of commit ``417bad4``, is that of ``1a1e97f`` with one
delay cell more inside the block, on one hold path from ``prb_out_ready``
(section *Port timing* below). Its whole sign-offs of the block
(*signoff-block-11* at 1.5 GHz, *signoff-block-1600-2* at 1.6 GHz) read
the same setup and hold slack, power and IR drop as *signoff-block-10* and
*signoff-block-1600-1*; the tile did not change. The Liberty check's
figures are from run *view-path-3* on that layout. The other hand-off
figures were not read again on it.

Slices
------

Release requests
~~~~~~~~~~~~~~~~

Every slice that takes part in a release receives it, and every slice
receives one group's releases in the same order. Releases of different groups
may reach different slices in different orders. A group has at most Q = 4
releases in flight, counted from the first slice's acceptance to the flush,
and no two releases in flight are equal in all 32 bits; two wavefronts that
release one group in one epoch differ in their wavefront field. The block
raises ``GROUP_BREACH`` on a fifth release of a group and drops its token.

Sweep order
~~~~~~~~~~~

A slice presents its regular beats in increasing set order, wrapping from
1023 to 0, so that any 1,024 consecutive regular beats cover every set once.
It may leave cycles without a beat.

Line state
~~~~~~~~~~

A slice marks a line pending (not dirty) in the cycle it receives the line's
downgrade command, and keeps it so until the acknowledgement. It keeps every
line named in a replay mask unchanged until it has presented it in the replay
beat. A dirty line must never fall 2,048 or more epochs behind a release that
it should match: the epoch comparison is modular, and such a line would count
as newer. Before a dirty line's epoch falls 2,047 epochs behind the newest
release epoch, the slice writes the line back or raises its stored epoch to
one not newer than any live or future release.

Replay
~~~~~~

A slice presents each set named in a replay mask again, in a beat with the
replay flag set, in the order the masks arrived. It has at most four such sets
outstanding (masks received and not yet replayed) when it presents a regular
beat; beyond that it presents only replay beats or none. It presents a set
named in a replay mask in a regular beat only after that set's replay beat.

Acknowledgements
~~~~~~~~~~~~~~~~

A slice returns exactly one acknowledgement for each downgrade command, naming
the command's entry field, at most four a cycle. A command whose line the slice
drops (at a core reset) is not acknowledged.

Fabric
------

The fabric returns exactly one ``fab_credit`` pulse for each flush, when it has
finished the flush, in the order the flushes were sent. The block starts with
four credits after each core reset.

From metal revision 02, a probe in strict order (``PROBE_ORDER.STRICT`` set)
waits for the credits of every group's flushes. The fabric must therefore
return credits whatever the probe port does, and never hold a credit back
until a probe has left. Software sets ``STRICT`` once, after the
configuration reset and before the other die sends probes. A probe accepted
before a change of the setting, or less than 5 cycles after it, may follow
either setting (specification, section "Strict probe order").

Clocks
------

``clk_cfg`` is ``clk_core`` divided by two in the die's clock controller, and
rises with every other rising edge of ``clk_core``. The two clock pins must
arrive within 10 ps of each other at the block, at every corner. The block's
constraints add that skew to the uncertainty of every path between the
clocks (30 ps for setup, 18 ps for hold), so a larger skew is not covered by
its sign-off. Both clock pins are on the west edge at the band.

The die's clock tree sees each clock pin as a sink with the block's own
insertion delay behind it. The Liberty view gives the earliest and the latest
register of each clock from the pin for a rising edge with no transition time
there (the first index of its clock-tree tables). The sign-off gives the mean
arrival at the registers with the specification's port driver
(``BUFx2_ASAP7_75t_R``) at the pin.

.. list-table:: Insertion delay of the block's clock pins (ps)
   :header-rows: 1

   * - pin
     - corner
     - earliest register (Liberty, handoff-3)
     - latest register (Liberty, handoff-3)
     - mean with the port driver (signoff-block-10, signoff-block-1600-1)
   * - ``clk_core``
     - SS
     - 328.6
     - 413.1
     - 400.9
   * - ``clk_core``
     - TT
     - 246.6
     - 311.3
     - 294.8
   * - ``clk_core``
     - FF
     - 200.0
     - 254.6
     - 235.3
   * - ``clk_cfg``
     - SS
     - 374.6
     - 406.3
     - 404.3
   * - ``clk_cfg``
     - TT
     - 283.4
     - 304.3
     - 302.6
   * - ``clk_cfg``
     - FF
     - 230.9
     - 246.3
     - 244.7

The insertion delay does not depend on the grade, and the sign-offs of both
grades read the same means. The pin capacitance is 5.82 fF (``clk_core``)
and 1.75 fF (``clk_cfg``) at SS. The tile alone, for reference, has 152.5 to
180.9 ps at SS and 90.9 to 108.5 ps at FF behind its ``clk_core`` pin, read
from its view in the same way (handoff-3).

Resets
------

``rst_core_n`` is the reset of the whole release path. The die's reset
controller asserts it together with the reset of the slices' downgrade and
replay state, of their waiting release requests, and of the fabric's end of
``fab_*``, so that no acknowledgement, replay, request or credit from before a
core reset arrives after it. After a core reset the release source issues
every release that had not been flushed again to every participating slice;
a release must never be lost in some slices and kept in others.

``rst_core_n`` is held low for at least 8 ``clk_core`` cycles and ``rst_cfg_n``
for at least 4 ``clk_cfg`` cycles, with both clocks running. Either may be
asserted alone. The first cycles in which the ports take a transfer after a
reset are given in the specification.

Both reset pins go only into a three-flop synchronizer of their own clock in
the band, so they may be asserted and released at any time. The constraints
still give each pin the budget of its clock's ports.

.. list-table:: Reset pins
   :header-rows: 1

   * - pin
     - clock
     - shortest assertion
     - release budget, 1.5 GHz
     - release budget, 1.6 GHz
   * - ``rst_core_n``
     - ``clk_core``
     - 8 cycles
     - 280 ps
     - 263 ps
   * - ``rst_cfg_n``
     - ``clk_cfg``
     - 4 cycles
     - 600 ps
     - 563 ps

Port timing
-----------

The block's budgets count from the mean clock arrival at its registers,
with minimum delays of zero, and the sign-off holds them in both modes of
both grades. The table gives each interface's budgets and its worst slack
under the netlist's copy of the hand-off constraints (below), which keeps the
sign-off's references, on the routed block with the tiles by their Liberty
views (handoff-3). Setup and late outputs are at SS, hold and early outputs
at FF. Hold and early outputs are given once, because with minimum delays
of zero they do not depend on the grade, and the two grades' constraints
gave the same figures there.

.. list-table:: Port timing of the block (ps)
   :header-rows: 1

   * - interface
     - ports
     - clock
     - budget, 1.5 GHz
     - budget, 1.6 GHz
     - setup, 1.5 GHz
     - setup, 1.6 GHz
     - late output, 1.5 GHz
     - late output, 1.6 GHz
     - hold
     - early output
   * - west
     - ``rel_req_*``, ``swp_*``
     - ``clk_core``
     - 280
     - 263
     - 47.2
     - 22.5
     - 66.0
     - 41.3
     - 14.3
     - 69.3
   * - east
     - ``dgc_*`` out, ``wbk_*`` in
     - ``clk_core``
     - 300 out, 270 in
     - 282 out, 254 in
     - 80.6
     - 54.9
     - 35.6
     - 11.9
     - 18.5
     - 32.0
   * - north
     - ``fab_*``, ``prb_*``
     - ``clk_core``
     - 360
     - 360
     - 47.9
     - 6.2
     - 44.0
     - 2.3
     - 3.2
     - 18.0
   * - south
     - ``axi_*``
     - ``clk_cfg``
     - 600
     - 563
     - 85.5
     - 39.1
     - 272.9
     - 226.5
     - 15.4
     - 34.2
   * - reset
     - ``rst_core_n``, ``rst_cfg_n``
     - own clock
     - 280, 600
     - 263, 563
     - 135.2
     - 110.5
     -
     -
     - 24.1
     -
   * - test
     - ``scan_*``
     - ``clk_core``
     - 10 (func)
     - 10 (func)
     - 155.7
     - 114.0
     - 298.0
     - 256.3
     - 25.8
     - 49.0

Drivers and loads are the specification's: ``BUFx2_ASAP7_75t_R`` at every
input, 3 fF at every output and 5 fF at ``fab_*`` and ``prb_*``.

The hand-off has two copies of each mode's constraints for each corner. The
netlist's copy keeps each budget's reference pin, a register's clock pin
inside the block, and times the routed netlist and SPEF against the
sign-off's references. It reads the north inputs a little apart from the
sign-off. The sign-off reads the worst north setup path (``prb_in_data[74]``
to ``u_north.in_store[74]``) at 47.2 ps at 1.5 GHz and 5.5 ps at 1.6 GHz,
where this copy reads 47.9 and 6.2 ps, so the copy is 0.7 ps optimistic
there. The sign-off reads the worst north hold path (from
``prb_in_data[74]``) at 5.8 ps at FF, where this copy reads 3.2 ps
(signoff-block-10, signoff-block-1600-1, handoff-3).

The Liberty's copy gives each budget from the clock's edge at the pin, adding
the clock's mean arrival at that corner (written at the head of the file) to
input delays and taking it from output delays, because a timer of the die
cannot see inside the Liberty view. It leaves out the derates and the common
clock path that the reference register's own latency brings into each check,
so on the routed block it reads 15.3 to 31.7 ps more slack than the netlist's
copy at the ``clk_core`` inputs and the south inputs, 12.8 to 23.7 ps more at
the north outputs, and 5.0 to 28.3 ps less at the south outputs, depending on
the corner. At the west and east outputs it reads 1.4 to 23.7 ps more, and at
the scan outputs from 4.5 ps less to 31.7 ps more, depending on the corner
and the port. The offsets are the same at both grades (handoff-3, every
corner at 1.5 GHz and SS at 1.6 GHz).

``make liberty-check`` compares each level's Liberty view with its routed
netlist and SPEF, port by port, at all three corners and at SS under the
1.6 GHz constraints, and fails where an arc differs by more than 3 ps. On
the layout of ``417bad4`` (run view-path-3) it passes on every arc of both
levels at both grades: with the ports undriven, as the views were written,
the block agrees within 0.91 ps and the tile within 0.58 ps; with the
specification's driver at the inputs, within 1.16 ps and 1.32 ps.

One path needed the block's ECO stage for that. The view writer reads the
B1 arc of one OAI22 (a cell whose arcs have four state conditions) about
4.4 ps faster at SS than the timer does in the same session. That gate is
on the path from ``prb_out_ready`` to ``u_north.out_used[1]``, which was the
port's worst hold path, so on the layout of ``1a1e97f`` (handoff-3) the
view read 3.0 to 4.8 ps less hold slack at ``prb_out_ready`` than the routed
block, depending on the corner and driver: a pessimistic view, over the
bound. The ECO puts a delay cell on that path's one stretch that the port's
setup path does not pass, 9 ps at FF. The worst hold path from the port to
``out_used[1]`` then runs past that OAI22 straight into the AO22 after it,
and the port's worst hold path is that one or the one to ``out_used[0]``,
depending on the corner; the view reads both as the timer does. The
writer's reading of that arc is unchanged; the check would fail again if a
later layout made that path the port's worst (run record *The block's view
and one OAI22 arc*).

The tile's input and output buffers stand at their pins, and so do the
block's north, south and reset input buffers, so little wire is left
between pin and buffer for the view to lump into the pin's capacitance (run
records *Block: tile clocks, port buffers and the tile's input stubs*,
section *The tile's input stubs*, and *1.6 GHz grade: closing one layout at
625 ps*).

Scan
----

The chains are stitched by placement and shift on the rising edge. Each
chain's flops drive their QN, so a chain inverts when it holds an odd number
of flops. Outside shift, ``scan_en`` is low and the tiles' scan inputs are
held low by a gate beside each tile pin.

.. list-table:: Scan chains (stitching at placement, handoff-3)
   :header-rows: 1

   * - level
     - chains
     - flops in each
     - clock
   * - tile
     - ``scan_in[3:0]`` to ``scan_out[3:0]``
     - 1,372
     - ``clk_core``
   * - block
     - ``scan_in[8:0]`` to ``scan_out[8:0]``
     - 3,390
     - ``clk_core``
   * - block
     - ``scan_in[12:9]`` to ``scan_out[12:9]`` (inverted)
     - 3,389
     - ``clk_core``
   * - block
     - ``scan_in[14:13]`` to ``scan_out[14:13]``
     - 4,118
     - ``clk_core``
   * - block
     - ``scan_in[15]`` to ``scan_out[15]`` (inverted)
     - 99
     - ``clk_cfg``

The shift mode runs both clocks at 200 MHz (5.0 ns) with ``scan_en`` high,
and the scan inputs and outputs have 600 ps budgets there. The sign-off holds
``scan_en`` constant in each mode, so the tester must settle it before the
first edge that shifts or captures. Driven by the specification's driver,
``scan_en`` reaches the block's own scan flops 0.09 to 2.12 ns after its pin
at SS (0.05 to 1.29 ns at FF) and the tiles' 0.43 to 2.10 ns (0.26 to
1.29 ns at FF). These arrivals were measured on the handoff-3 netlists and
SPEF in one flat timer session of both levels, with both clocks at 5.0 ns,
an input delay of 0, the constraints' 5% derates and no case analysis on
``scan_en``. No project target repeats the measurement. ``scan_en`` must
therefore be steady at least 2.5 ns before that edge. In the shift mode the
sign-off's worst setup slack at SS is 3.75 ns at 1.5 GHz and 3.79 ns at
1.6 GHz, since the functional ports keep their grade's budgets there, and
its worst hold slack at FF is 5.8 ps at both (signoff-block-10,
signoff-block-1600-1).

Floorplan, bumps and power
--------------------------

The block is 125.28 x 578.88 um (handoff-3). Pins are on M4 (west, east) and
M5 (north, south). Signals route up to M7, and M8 and M9 carry power only.
The whole outline is an obstruction on every layer up to M9 in the abstract
LEF, and the supply pins are the pieces of the M9 straps under the bumps.

The block is fed from VDD and VSS bumps on a 50 um pitch, each rail on its
own grid, VSS 25 um from VDD in x and y, with 16 um pads inside the outline.
The die's bump grid must therefore pass through the block at the phase below,
counted from the block's lower left corner. Both rails get 22 bumps (two
columns and eleven rows each).

.. list-table:: Bumps from the block's origin (um, handoff-3)
   :header-rows: 1

   * - rail
     - first bump
     - columns (x)
     - rows (y)
     - M9 port of each bump
   * - VDD
     - (25.01, 26.90)
     - 25.01, 75.01
     - 26.90 + 50 k, k = 0 to 10
     - x 24.01 to 26.01 and 74.01 to 76.01, y the bump's ± 8.00
   * - VSS
     - (50.01, 51.90)
     - 50.01, 100.01
     - 51.90 + 50 k, k = 0 to 10
     - x 49.01 to 51.01 and 99.01 to 101.01, y the bump's ± 8.00

Each port is the 2 um wide M9 strap of its rail under the bump's pad, 16 um
long, so the bump's via must land inside it. The IR analysis feeds each bump
at five points 3.6 um apart on the strap's centre line, within the port
(``[power]`` sources of the block's sign-off configuration).

.. list-table:: Virus power at TT, 0.70 V (mW)
   :header-rows: 1

   * - level
     - 1.5 GHz (signoff-tile-8, signoff-block-10)
     - 1.6 GHz (signoff-tile-1600-2, signoff-block-1600-1)
   * - tile
     - 13.50
     - 14.36
   * - top's own cells
     - 14.94
     - 15.89
   * - block with its eight tiles
     - 122.94
     - 130.73

The sign-off counts the block as its own cells plus eight tiles at the
tile's own bench run, and takes the activity of the benches' virus runs on
the routed netlists. ``make power`` counts the same way, with the benches'
virus and traffic runs at their default clock of 666.7 ps and the 1.5 GHz
constraints, at TT. On the layout of ``417bad4`` (run power-3) it gave the
block 121.78 mW under traffic against 123.11 mW under the virus, the tile
13.41 and 13.68 mW, and the top's own cells 14.53 and 13.65 mW. The power barely
depends on the workload because the clock tree, the registers and the match
array's compare switch with every beat, matching or not.

Under the virus each rail of the block carries the block's power over
0.70 V, shared by its 22 bumps. Each sign-off reads its level's static drop
at 1x virus power, and the two levels' worst points are added and scaled to
1.25 times the power as ``make ir-sum`` does, which is conservative because
the two worst points need not lie together.

.. list-table:: Supply current and static drop under the virus
   :header-rows: 1

   * - figure
     - 1.5 GHz (signoff-tile-8, signoff-block-10)
     - 1.6 GHz (signoff-tile-1600-2, signoff-block-1600-1)
   * - current a rail
     - 175.6 mA
     - 186.8 mA
   * - mean current a bump, at 1x and 1.25 times
     - 7.98 and 9.98 mA
     - 8.49 and 10.61 mA
   * - block's drop at 1x, VDD and VSS (share 2.0%)
     - 1.10% (7.68 mV), 1.21% (8.50 mV)
     - 1.17% (8.17 mV), 1.29% (9.04 mV)
   * - tile's drop at 1x, VDD and VSS (share 0.4%)
     - 0.22%, 0.21%
     - 0.23%, 0.23%
   * - both levels at 1.25 times, VDD and VSS (specification's limit 3%)
     - 1.65%, 1.78%
     - 1.75%, 1.90%

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff`` from
the last layout stage of each (the tile's ``4_route``, the block's
``5_eco``), without running the flow again. ``MANIFEST.txt`` there lists
every file with its size, SHA-256 and the commit of the checkout, and says
whether the tree was clean.

.. list-table:: Hand-off files of each level (``rel_tile``, ``padauk_rel``)
   :header-rows: 1

   * - file
     - contents
   * - ``LEVEL.gds``
     - the layout, cells and tiles merged in
   * - ``LEVEL.lef``
     - the abstract; the block's supply pins are its M9 bump ports
   * - ``LEVEL_CORNER.lib``
     - the timing view at ``slow``, ``typical`` or ``fast``, each written
       alone from the 1.6 GHz functional constraints without port drivers,
       and the same views serve both grades
   * - ``LEVEL.v``, ``LEVEL_logic.v``
     - the routed netlist, and the same without fillers, taps and decaps
   * - ``LEVEL_CORNER.spef``
     - parasitics extracted at that corner (the kit has one set of
       extraction rules, so the three hold the same values)
   * - ``LEVEL_MODE_CORNER.sdc``
     - the constraints of mode ``func`` or ``shift`` (1.5 GHz) or
       ``1600_func`` or ``1600_shift`` (1.6 GHz) for the Liberty view,
       budgets from the clock pin
   * - ``LEVEL_MODE_CORNER_netlist.sdc``
     - the same for the netlist, budgets from their reference pins
