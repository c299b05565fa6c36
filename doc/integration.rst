Padauk-REL integration notes
============================

These are the rules that the slices, the fabric and the die's clock and reset
controllers must keep for the block to work as specified, and what chip
integration receives with the block. The block checks some of the rules and
raises an error flag where it can see a breach (the interface specification
lists the flags); the rest it trusts.

The figures below come from the two block layouts of release 1.2, with the
same tile (``rel_tile`` with its spare cells): the base block with spare
cells (metal revision 01, built from commit ``1c3f297``) and the same layout
with the strict probe order change made on its spare cells (metal revision
02, its final layout of commit ``74fef0a``). Each layout serves both speed
grades of the specification (section *Speed grades*): 1.5 GHz, with
``clk_core`` at 666.7 ps, and 1.6 GHz, with ``clk_core`` at 625 ps. Where a
figure depends on the grade, both are given.

Release 1.4 lays both levels out again (runs release-8 to release-11) with
every port where release 1.3 placed it and with new supply bumps (section
*Floorplan, bumps and power*). Its layouts were not measured again for the
tables of port timing, clocks, power and the hand-off, which stay release
1.2's; the README's targets table gives release-11's sign-off figures, and
the drop table below is release-11's.

Release 1.2's tables come from the hand-off run *handoff-4* (the tile and
the base block) and *handoff-5-eco* (the metal change's block), and from
the project's checks made on their files. The metal change moves no cell
and reroutes 161 nets, so its block is given apart only where it reads
differently. That is the register port's read path, the ``clk_cfg``
insertion delay by 1.8 to 3.4 ps, and each interface's worst slack under
the netlist's copy of the constraints by up to 1.8 ps, because that copy's
budgets count from other reference registers (section *Port timing*).
Its bumps, scan chains and ``clk_core`` insertion delay are those of the
base, and its ``scan_en`` arrivals are within 0.5 ps of them.

The figures of the whole sign-offs, which are the clocks' mean arrival with
the port driver, the shift mode's slack, the virus power, the supply current
and static drop, and the sign-off's reading of the north inputs, come from
run *release-4*, one ``make signoff`` of commit ``32be3c9``. Each names its
configuration, for example *release-4, padauk_rel_1600*. Four of its
configurations gave SIGNOFF PASS. The metal change's two passed every check
but the record check, which missed figures that the clone's record file did
not yet hold. Run *release-6*, the same ``make signoff`` of commit
``9293a8b``, rebuilt the same layouts byte for byte and gave SIGNOFF PASS in
all six configurations, with every sign-off figure equal to release-4's. That run's tile and base block are the layouts that handoff-4
read, and its metal change's block is the layout that handoff-5-eco read,
from that run's own hand-off files. An earlier run, *handoff-4-eco*, had
read the change's first layout of ``1c3f297``, which rerouted 158 nets and
failed the sign-off's slew and load limits at ``w_data[0]``. None of its
figures remain here. The benches' power (``make power``) was read on both
block layouts (power-4 and power-4-eco, on the same files). The release 1.1 figures that the text keeps beside the
new ones name their runs (*handoff-3*, *view-path-3*, *power-3*).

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
line named in a replay mask unchanged from the cycle in which the mask appears
on ``dgc_replay`` until it has presented the line in the replay beat. Before
that cycle it may change the line, for example write it back on its own, and
the replay beat gives a command for the line only if it is dirty then.
A dirty line must never fall 2,048 or more epochs behind a release that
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
named in a replay mask in a regular beat only after that set's replay beat. A
replay beat may come in the cycle in which its mask appears on ``dgc_replay``,
or later.

Acknowledgements
~~~~~~~~~~~~~~~~

A slice returns exactly one acknowledgement for each downgrade command, naming
the command's entry field, at most four a cycle. A command whose line the slice
drops (at a core reset) is not acknowledged. An acknowledgement may come in
the cycle in which its command appears on ``dgc_*``, or later.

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
     - earliest register (Liberty, handoff-4)
     - latest register (Liberty, handoff-4)
     - mean with the port driver (release-4, padauk_rel and padauk_rel_1600)
   * - ``clk_core``
     - SS
     - 328.3
     - 414.4
     - 388.3
   * - ``clk_core``
     - TT
     - 247.5
     - 308.3
     - 287.6
   * - ``clk_core``
     - FF
     - 201.9
     - 249.6
     - 230.6
   * - ``clk_cfg``
     - SS
     - 349.6
     - 372.0
     - 371.5
   * - ``clk_cfg``
     - TT
     - 263.1
     - 276.9
     - 277.8
   * - ``clk_cfg``
     - FF
     - 211.4
     - 225.0
     - 224.8

The insertion delay does not depend on the grade, and the sign-offs of both
grades read the same means. Release 1.2's ``clk_cfg`` tree is shorter than
release 1.1's: its view reads 25 to 34 ps less at SS (374.6 to 406.3 ps,
handoff-3). Its registers lie close together, so the sign-off's mean
stands within 1 ps of the view's latest register, and 0.9 ps above it at
TT. The view's figures are for an edge with no transition time at the pin
and the means are with the port driver, so the two are not measured alike.
The hand-off's constraints count their budgets from the mean arrival at
the registers that the layout's timer reads, written at the head of each
file: 388.3 ps (``clk_core``) and 369.6 ps (``clk_cfg``) at SS, 286.9 and
275.7 ps at TT, 229.6 and 222.5 ps at FF (handoff-4). The sign-off's means
lie within 1.0 ps of these for ``clk_core`` and 1.9 to 2.3 ps later for
``clk_cfg``.

The metal change's view reads the same for ``clk_core`` and 1.8 to 3.4 ps
more for ``clk_cfg``: 353.1 to 375.4 ps at SS, 265.9 to 279.2 ps at TT and
213.4 to 226.8 ps at FF (handoff-5-eco). Its hand-off constraints count from
means of 388.6 ps (``clk_core``) and 372.9 ps (``clk_cfg``) at SS, 287.1 and
278.1 ps at TT, 229.7 and 224.4 ps at FF. The pin capacitance is 2.29 fF
(``clk_core``) and 1.46 fF (``clk_cfg``) at SS on both layouts, where
release 1.1's view had 5.82 and 1.75 fF. The sign-off reads the change's
means 0.1 to 0.3 ps later than the base's for ``clk_core`` and 2.2 to 3.5 ps
later for ``clk_cfg``: 388.6 and 375.0 ps at SS, 287.8 and 280.5 ps at TT,
230.7 and 227.0 ps at FF (release-4, padauk_rel_eco and
padauk_rel_eco_1600). The view and the sign-off thus see the same
``clk_cfg`` shift. Its cause was not looked into. The tile alone, for
reference, has 160.0 to 192.1 ps at SS and 97.6 to 115.8 ps at FF behind its
``clk_core`` pin, read from its view in the same way (handoff-4).

Release 1.3 keeps release 1.2's layouts, so these means and the port tables
below stand. Inside the block the register groups sit at these offsets from
the mean of all its registers at the 1.6 GHz grade (``make clock-offsets``,
run n1-base on the base; the metal change's block reads within 0.3 ps of
it): the band +2.5 ps at SS and +0.5 ps at FF, the north end band -23.1 and
-5.2 ps, the north link stage -12.4 and -3.3 ps, and the tiles' registers
-2.0 to +20.8 ps at SS and +7.1 to +17.3 ps at FF. The north end band's
registers stand early at SS because their feed scales less between the
corners than the band's tree; the run record *Release 1.3: north interface
clock structure* gives the trials that tried to change that.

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

The block's budgets count from the mean clock arrival at its registers, with
minimum delays of zero, and the sign-off holds them in both modes of both
grades. The table gives each interface's budgets and its worst slack under
the netlist's copy of the hand-off constraints (below), which keeps the
sign-off's references, on the routed base block with the tiles by their
Liberty views (handoff-4). Setup and late outputs are at SS, hold and early
outputs at FF. Hold and early outputs are given once, because with minimum
delays of zero they do not depend on the grade, and the two grades'
constraints gave the same figures there.

.. list-table:: Port timing of the base block (ps, handoff-4)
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
     - 57.4
     - 32.7
     - 92.3
     - 67.6
     - 13.0
     - 59.5
   * - east
     - ``dgc_*`` out, ``wbk_*`` in
     - ``clk_core``
     - 300 out, 270 in
     - 282 out, 254 in
     - 94.5
     - 68.8
     - 50.8
     - 27.1
     - 22.4
     - 27.0
   * - north
     - ``fab_*``, ``prb_*``
     - ``clk_core``
     - 360
     - 360
     - 44.4
     - 2.7
     - 72.2
     - 30.5
     - 5.9
     - 7.4
   * - south
     - ``axi_*``
     - ``clk_cfg``
     - 600
     - 563
     - 80.0
     - 33.6
     - 286.3
     - 239.9
     - 11.4
     - 40.5
   * - reset
     - ``rst_core_n``, ``rst_cfg_n``
     - own clock
     - 280, 600
     - 263, 563
     - 104.2
     - 79.5
     -
     -
     - 39.9
     -
   * - test
     - ``scan_*``
     - ``clk_core``
     - 10 (func)
     - 10 (func)
     - 183.7
     - 142.0
     - 298.1
     - 256.4
     - 28.7
     - 29.8

Drivers and loads are the specification's: ``BUFx2_ASAP7_75t_R`` at every
input, 3 fF at every output and 5 fF at ``fab_*`` and ``prb_*``.

The metal change's block, under its own hand-off (handoff-5-eco), reads the
figures below. Its register port's worst setup path runs from
``axi_araddr[8]`` through the read multiplexer and one of the change's gates
(a spare AO21) to ``u_regs.axi_rdata[1]``, with 30.4 ps less slack than the
base's worst south path (``axi_araddr[8]`` to ``u_regs.axi_rdata[4]``), and
keeps 3.2 ps at 1.6 GHz. The table's other figures read 0.1 to 1.8 ps apart
from the base's. The change moved the mean arrival of ``clk_core`` by 0.2 to
0.3 ps and of ``clk_cfg`` by 1.9 to 3.3 ps, so the netlist's copy of its
constraints names other reference registers, whose own latency and common
clock path shift every budget a little. At 1.6 GHz the north inputs keep 0.9
ps of setup there (``prb_in_data[72]`` to ``u_north.in_store[168]``, 2.7 ps
on the base).

.. list-table:: Port timing of the metal change's block (ps, handoff-5-eco)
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
     - 55.7
     - 31.0
     - 91.2
     - 66.5
     - 13.1
     - 59.3
   * - east
     - ``dgc_*`` out, ``wbk_*`` in
     - ``clk_core``
     - 300 out, 270 in
     - 282 out, 254 in
     - 92.8
     - 67.1
     - 49.7
     - 26.0
     - 22.5
     - 26.8
   * - north
     - ``fab_*``, ``prb_*``
     - ``clk_core``
     - 360
     - 360
     - 42.6
     - 0.9
     - 71.1
     - 29.4
     - 6.0
     - 7.2
   * - south
     - ``axi_*``
     - ``clk_cfg``
     - 600
     - 563
     - 49.6
     - 3.2
     - 285.7
     - 239.3
     - 11.2
     - 40.8
   * - reset
     - ``rst_core_n``, ``rst_cfg_n``
     - own clock
     - 280, 600
     - 263, 563
     - 103.1
     - 78.4
     -
     -
     - 39.6
     -
   * - test
     - ``scan_*``
     - ``clk_core``
     - 10 (func)
     - 10 (func)
     - 181.9
     - 140.2
     - 297.0
     - 255.3
     - 28.8
     - 29.6

The hand-off has two copies of each mode's constraints for each corner. The
netlist's copy keeps each budget's reference pin, a register's clock pin
inside the block, and times the routed netlist and SPEF against the
sign-off's references. On release 1.2's base block this copy reads the
worst north setup path (``prb_in_data[72]`` to ``u_north.in_store[168]``)
at 44.4 and 2.7 ps and the worst north hold path (``prb_in_valid`` to
``u_north.in_wr``) at 5.9 ps (handoff-4), and on the metal change's block
the same paths at 42.6, 0.9 and 6.0 ps (handoff-5-eco). On the base block
the sign-off's worst setup path of the whole block is a north input,
``prb_in_valid`` to ``u_north.in_used[1]``, at 47.2 ps at 1.5 GHz and
5.5 ps at 1.6 GHz, and so is its worst hold path at FF, ``prb_in_data[86]``
to ``u_north.in_store[182]``, at 7.5 ps (release-4, padauk_rel and
padauk_rel_1600). The copy's worst north setup therefore lies 2.8 ps below
the sign-off's at both grades, and its worst north hold 1.6 ps below, so
the copy errs on the safe side there. The sign-off's reports give each
check's worst path only, so its slack on the copy's own worst paths was
not read. On the metal change's block the sign-off reads the same two
paths at 46.9 and 5.2 ps in setup and 5.5 ps in hold (release-4,
padauk_rel_eco and padauk_rel_eco_1600). The sign-off's worst hold path
is again ``prb_in_data[86]`` to ``u_north.in_store[182]``, so the copy's
worst north setup lies 4.3 ps below the sign-off's, on the safe side, but
its worst north hold lies 0.5 ps above it. On the metal change's block the
copy therefore reads the north inputs' hold at least 0.5 ps more
optimistic than the sign-off, and a die that times that path against it
keeps 0.5 ps less margin than it sees.

The Liberty's copy gives each budget from the clock's edge at the pin, adding
the clock's mean arrival at that corner (written at the head of the file) to
input delays and taking it from output delays, because a timer of the die
cannot see inside the Liberty view. It leaves out the derates and the common
clock path that the reference register's own latency brings into each check,
so on the routed base block it reads 14.3 to 28.9 ps more slack than the
netlist's copy at the ``clk_core`` inputs and the south inputs, 13.9 to
22.7 ps more at the north outputs, and 4.5 to 19.4 ps less at the south
outputs, depending on the corner. At the west and east outputs it reads 3.3
to 17.7 ps more, and at the scan outputs from 4.1 ps less to 28.9 ps more,
depending on the corner and the port. The offsets are the same at both
grades (handoff-4, every corner at 1.5 GHz and SS at 1.6 GHz). On the
metal change's block, whose netlist copy counts from other reference
registers, the Liberty's copy reads 14.4 to 30.3 ps more at the inputs,
13.9 to 24.1 ps more at the north outputs, 4.6 to 19.6 ps less at the
south outputs, 3.3 to 19.1 ps more at the west and east outputs, and from
4.0 ps less to 30.3 ps more at the scan outputs (handoff-5-eco). Release
1.1's layout read 15.3 to 31.7 ps at the inputs (handoff-3).

``make liberty-check`` compares each level's Liberty view with its routed
netlist and SPEF, port by port, at all three corners and at SS under the
1.6 GHz constraints, and fails where an arc differs by more than 3 ps. On
release 1.2's base block (handoff-4) it passes on every arc of both levels
at both grades: with the ports undriven, as the views were written, the
block agrees within 0.78 ps and the tile within 0.48 ps; with the
specification's driver at the inputs, within 0.82 ps and 0.58 ps. The
metal change's block, checked alone against the base's tile, agrees within
0.80 ps undriven and 0.83 ps driven (handoff-5-eco). Release 1.1's layout
of ``417bad4`` agreed within 0.91 and 0.58 ps undriven and 1.16 and
1.32 ps driven (view-path-3).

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
and one OAI22 arc*). Release 1.2's base block has the same delay cell, which
the hold step places by query, and the metal change keeps it. The view
reads the rise hold arc of ``prb_out_ready`` within 0.54 ps of the routed
block at every corner, undriven and driven, on both layouts (handoff-4,
handoff-5-eco).

On release 1.4's first layout (run release-8) the hold step put the cell
on the hold path's input with the most setup, and the view read the rise
hold arc of ``prb_out_ready`` 3.05 to 6.10 ps pessimistic against the
routed block, over the bound. On release 1.4's final layout (run
release-11) no input of that path has the setup for the cell, so there is
none; the ECO stage swaps two inputs of an OR4 on the path instead, and
the view reads every arc of both levels within 1.08 ps of the routed
block (121,504 arcs), and the metal change's block within 1.07 ps.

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

.. list-table:: Scan chains (stitching at placement, handoff-4 and handoff-5-eco)
   :header-rows: 1

   * - level
     - chains
     - flops in each
     - clock
   * - tile
     - ``scan_in[3:0]`` to ``scan_out[3:0]`` (inverted)
     - 1,375
     - ``clk_core``
   * - block
     - ``scan_in[2]``, ``[4]``, ``[8]`` to ``scan_out[2]``, ``[4]``, ``[8]``
     - 3,396
     - ``clk_core``
   * - block
     - ``scan_in[0]``, ``[5]`` to ``scan_out[0]``, ``[5]``
     - 3,398
     - ``clk_core``
   * - block
     - ``scan_in[1]``, ``[6]``, ``[7]`` to ``scan_out[1]``, ``[6]``, ``[7]`` (inverted)
     - 3,397
     - ``clk_core``
   * - block
     - ``scan_in[3]`` to ``scan_out[3]`` (inverted)
     - 3,399
     - ``clk_core``
   * - block
     - ``scan_in[12:9]`` to ``scan_out[12:9]`` (inverted)
     - 3,395
     - ``clk_core``
   * - block
     - ``scan_in[14:13]`` to ``scan_out[14:13]`` (inverted)
     - 4,127
     - ``clk_core``
   * - block
     - ``scan_in[15]`` to ``scan_out[15]`` (inverted)
     - 111
     - ``clk_cfg``

Each tile chain holds three spare flops. The block's spare flops joined
chains 0, 1, 3, 5, 6 and 7 (one to three each) and the ``clk_cfg`` chain
(twelve), which is why the block's chains differ in length. Release 1.1's
chains held 1,372 flops in the tile and 3,389 to 4,118 and 99 in the block
(handoff-3). The metal change uses spare flops where they stand, and the
scan check shifts its 16 chains through the same counts.

The shift mode runs both clocks at 200 MHz (5.0 ns) with ``scan_en`` high,
and the scan inputs and outputs have 600 ps budgets there. The sign-off holds
``scan_en`` constant in each mode, so the tester must settle it before the
first edge that shifts or captures. Driven by the specification's driver,
``scan_en`` reaches the block's own scan flops 0.08 to 1.66 ns after its pin
at SS (0.05 to 1.01 ns at FF) and the tiles' 0.47 to 2.05 ns (0.27 to
1.25 ns at FF). These arrivals were measured on the handoff-4 netlists and
SPEF in one flat timer session of both levels at each corner, with both
clocks at 5.0 ns, an input delay of 0, the constraints' 5% derates and no
case analysis on ``scan_en``. The metal change's block reads within 0.5 ps
of the base when both are read in the same sessions (handoff-5-eco). Those
sessions read the base's latest own flop 40 ps earlier than handoff-4 did
(1.62 ns at SS, 0.97 ns at FF) and the tiles' latest 40 ps earlier at FF
(1.21 ns), so the figures above stay handoff-4's, the later ones. Release
1.1's read up to 2.12 ns (handoff-3).
No project target repeats the measurement. ``scan_en`` must therefore be
steady at least 2.5 ns before that edge.

In the shift mode the sign-off reads the base block's worst setup slack at
SS at 3.75 ns at 1.5 GHz and 3.79 ns at 1.6 GHz, since the functional
ports keep their grade's budgets there (``axi_araddr[8]`` to
``u_regs.axi_rdata[4]``), and its worst hold slack at FF at 7.5 ps at both,
the functional mode's north input path (release-4, padauk_rel and
padauk_rel_1600). On the metal change's block it reads 3.72 and 3.76 ns
(``axi_araddr[8]`` to ``u_regs.axi_rdata[1]``, through the change) and
5.5 ps (release-4, padauk_rel_eco and padauk_rel_eco_1600). The flat check
reads 3.75 and 3.78 ns and 5.9 ps in the shift mode on release 1.2's base
block (handoff-4), and 3.72 and 3.75 ns and 6.0 ps on the metal change's
block (handoff-5-eco).

Floorplan, bumps and power
--------------------------

The block is 125.28 x 578.88 um on both layouts (handoff-4,
handoff-5-eco). Pins are on M4 (west, east) and M5 (north, south), every one where
release 1.3 placed it. Signals
route up to M7, and M8 and M9 carry power only. The whole outline is an
obstruction on every layer up to M9 in the abstract LEF, and the supply
pins are the pieces of the M9 straps under the bumps.

The block is fed from VDD and VSS bumps on one array of 50 um pitch that
both rails share, with 16 um pads inside the outline. The outline holds
three columns and twelve rows of sites, 36 in all, and the array is centred
on it, so the die's bump grid must pass through the block at the phase
below, counted from the block's lower left corner. The sites are divided
between the rails as a checkerboard. Counting columns i and rows j from 0
at the south-west site, VDD takes every site where i + j is even and VSS
every site where it is odd. Each rail gets 18 bumps, the four neighbours of
a bump in its row and column carry the other rail, and a rail's nearest
bumps of its own stand 70.7 um apart on the diagonals.

.. list-table:: Bumps from the block's origin (um)
   :header-rows: 1

   * - rail
     - sites
     - columns (x)
     - rows (y)
     - M9 port of each bump
   * - VDD
     - i + j even, first at (12.64, 14.44)
     - 12.64, 62.64, 112.64
     - 14.44 + 50 j, j = 0 to 11
     - two straps, centred at x the bump's ± 3.125, y the bump's ± 8.00
   * - VSS
     - i + j odd, first at (62.64, 14.44)
     - 12.64, 62.64, 112.64
     - 14.44 + 50 j, j = 0 to 11
     - three straps, centred at x the bump's, the bump's ± 6.25, y the
       bump's ± 8.00

M9 is filled with 2 um straps that alternate between the rails every
3.125 um, with a VSS strap centred under every bump column, so every pad
covers three VSS and two VDD straps whichever rail it carries. A bump's
port is the pieces of its own rail's straps under its pad, 16 um long, and
its vias must land on those alone. The IR analysis feeds each bump at five
points 3.6 um apart on the centre line of every strap of its port
(``[power]`` sources of the block's sign-off configuration).

.. list-table:: Virus power at TT, 0.70 V (mW, release-4)
   :header-rows: 1

   * - level
     - 1.5 GHz (rel_tile, padauk_rel, padauk_rel_eco)
     - 1.6 GHz (rel_tile_1600, padauk_rel_1600, padauk_rel_eco_1600)
   * - tile
     - 13.48
     - 14.33
   * - top's own cells, base block
     - 14.94
     - 15.88
   * - base block with its eight tiles
     - 122.75
     - 130.53
   * - top's own cells, metal change
     - 14.94
     - 15.89
   * - metal change's block with its eight tiles
     - 122.76
     - 130.53

The sign-off counts the block as its own cells plus eight tiles at the
tile's own bench run, and takes the activity of the benches' virus runs on
the routed netlists. ``make power`` counts the same way, with the benches'
virus and traffic runs at their default clock of 666.7 ps and the 1.5 GHz
constraints, at TT. On release 1.2's base block (handoff-4) it gave the
block 121.55 mW under traffic against 122.89 mW under the virus, the tile
13.38 and 13.66 mW, and the top's own cells 14.53 and 13.64 mW, 0.2% below
release 1.1's layout of ``417bad4`` (power-3: 121.78 and 123.11 mW). On the
metal change's block (``make power BLOCK_LAYOUT=padauk_rel_eco``, run
power-4-eco, in the change's copy of the block bench) it gave 121.56 mW
under traffic and 122.89 mW under the virus, with the top's own cells at
14.54 and 13.645 mW. The change adds about 0.01 mW to the top's own
cells. The
power barely depends on the workload because the clock tree, the registers
and the match array's compare switch with every beat, matching or not.

Under the virus each rail of the block carries the block's power over
0.70 V, shared by its 18 bumps. Each sign-off reads its level's static drop
at 1x virus power, and the two levels' worst points are added and scaled to
1.25 times the power as ``make ir-sum`` does, which is conservative because
the two worst points need not lie together.

.. list-table:: Supply current and static drop under the virus (release-11)
   :header-rows: 1

   * - figure
     - 1.5 GHz (rel_tile, padauk_rel)
     - 1.6 GHz (rel_tile_1600, padauk_rel_1600)
   * - current a rail
     - 184.0 mA
     - 195.7 mA
   * - mean current a bump (18 a rail), at 1x and 1.25 times
     - 10.22 and 12.78 mA
     - 10.87 and 13.59 mA
   * - block's drop at 1x, VDD and VSS (share 2.0%)
     - 0.941%, 0.946%
     - 1.000%, 1.005%
   * - tile's drop at 1x, VDD and VSS (share 0.4%)
     - 0.197%, 0.196%
     - 0.210%, 0.208%
   * - both levels at 1.25 times, VDD and VSS (specification's limit 3%)
     - 1.42%, 1.43%
     - 1.51%, 1.52%

The 1.25 times figures are ``make ir-sum``'s in run release-11, which adds
the two levels' worst points and scales them.

The metal change's sign-offs (release-11, padauk_rel_eco and
padauk_rel_eco_1600) read the same drops at the same points as the base's,
the worst VDD point in ``u_tile_5`` and the worst VSS point in
``u_tile_2``, and the same virus power to 0.01 mW.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff`` from
the last layout stage of each (the tile's ``4_route``, the block's
``5_eco``), without running the flow again. ``MANIFEST.txt`` there lists
every file with its size, SHA-256 and the commit of the checkout, says
whether the tree was clean, and names the layout and metal revision of
each folder. ``make handoff BLOCK_LAYOUT=padauk_rel_eco`` writes the metal
change's block (metal revision 02, from its ``final`` stage) into
``build/handoff/padauk_rel_eco``, its files named for ``padauk_rel`` as
the base block's are, with a ``MANIFEST.txt`` of its own there that lists
the tile's files too. In handoff-4 and handoff-5-eco each of the three
folders holds the 34 files below.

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
