Padauk-REL specification
========================

Padauk-REL is the L2 release and fence-combining engine of the GPU compute
die. One block serves eight L2 slices. Each slice has its own slice-engine
tile (``rel_tile``), which holds the slice's release requests, compares every
line of the slice's tag sweep against them and sends downgrade commands back
to the slice. The shared top (``padauk_rel``) combines the tiles' completion
tokens into one fabric flush per release and orders cross-die probes against
the flushes in flight. The block is built in ASAP7 and signed off at two
speed grades on one layout, 1.5 GHz and 1.6 GHz.

The ports, records and registers are given in full in the interface
specification (``doc/interface.rst``); this document explains how the block
works, why it is built so, and derives its main sizes. What the slices, the
fabric and the die's reset and clock controllers must do is collected in the
integration notes (``doc/integration.rst``).

Levels and sizes
----------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - cells at the first synthesis
   * - tile
     - ``rel_tile``
     - ``u_tile_0`` (south) to ``u_tile_7`` (north)
     - 31,097 at DEPTH = 48
   * - top
     - ``padauk_rel``
     - the block
     - 18,501 of its own

The release-table depth ``DEPTH`` is the tile's only parameter and the top
overrides none. The first synthesis of the tile gave 22,564 cells at
DEPTH = 32, 26,747 at 40 and 31,097 at 48 (runs/ has the record), so DEPTH is
48, the value in the accepted range of 12 to 48 whose count comes nearest the
planned 32,500 cells. At DEPTH = 48 a slot number needs all six bits of a
command's entry field, so the field carries the slot alone.

The planned size of the top was 32,000 cells. It came to 37,673 cells while
each group table place stored the whole token, and to 18,501 once a place kept
only its tile mask (see the group table below); the function is complete, so
18,501 is the size of the top. The whole block is about 267,000 cells at
synthesis; routed, with scan, clock trees, port and hold buffers, the tile
holds 36,442 cells and the top 36,335 of its own, 327,871 in the block
(fillers and taps not counted; make vt-check counts them).

Clocks and modes
----------------

``clk_core`` runs at 1.5 GHz (0.6667 ns), or at 1.6 GHz (0.625 ns) in the
second speed grade (see Speed grades below). ``clk_cfg`` runs at half that
rate and is made from ``clk_core`` by the die's clock controller, which
divides it by two.
It enters on its own pin and rises with every other rising edge of
``clk_core``, so the register port is clocked by its own clock at the boundary.
Both clocks are defined from one origin and every path between them is timed
as synchronous; there is no asynchronous clock. The two pins may arrive up to
10 ps apart at the block, and the constraints add that skew to the setup and
hold uncertainty of the paths between the clocks. Only the register block and
the reset synchronizer of its domain use ``clk_cfg``; the tiles see
``clk_core`` alone.

Modes are ``func`` (both clocks at speed) and ``shift`` (scan shift, both
clocks at 5.0 ns, ``scan_en`` = 1). Capture uses the functional timing.
Setup is signed off at SS (0.63 V, 100 C), hold at FF, power and IR drop at
TT.

Resets
------

Both reset pins are asserted asynchronously and each goes only into a
three-flop synchronizer (``rel_reset_sync``) of its own domain in the band.
Every other flop takes a synchronous reset. Data flops (payloads, fields,
pipeline data) are not reset; every valid bit, pointer, count, credit and
state bit is, since the reference documents show how an unreset control flop
powers up at a value that no two-state simulation finds (*X-Propagation*,
"Three Ways to Read an Unknown"; *GLS Chapter 6*, section 6.6).

The synchronized core reset passes one register in the band and one channel
register on its way to each tile, and the tile registers it once more, so the
tiles' logic is in reset from six ``clk_core`` cycles after the pin falls
until six cycles after it rises. The top's own core logic follows the pin by
four cycles, the register block follows ``rst_cfg_n`` by four ``clk_cfg``
cycles.

.. list-table::
   :header-rows: 1

   * - pin
     - domain
     - shortest assertion
     - reason
   * - ``rst_core_n``
     - ``clk_core``
     - 8 ``clk_core`` cycles
     - three synchronizer stages and a cycle for a first stage that goes
       metastable, then the band, channel and tile registers (three cycles);
       every reset flop clears in the first cycle its reset is seen
   * - ``rst_cfg_n``
     - ``clk_cfg``
     - 4 ``clk_cfg`` cycles
     - three synchronizer stages and one register

A core reset alone clears the tiles, the token path, the group table, the
flush queue, the fabric credits and the probe buffer. The register block
keeps its settings, and while the core is in reset it reads the core's status
registers at their reset values (zero counts and flags, the mask in use equal
to the participation mask register). Releases that were in the block are
lost; the integration notes require the die's reset controller to reset the
slices' downgrade and replay state, their waiting requests and the fabric's
end of ``fab_*`` with the same pin, and the release source to issue every
unfinished release again to every participating slice.

A configuration reset alone returns the registers to their defaults (the
participation mask to ``0xFF``) and clears any write or read in progress. The
mask in use does not change with it; it follows the register through the mask
switch described below.

No port accepts a transfer while the logic behind it is in reset: the ready
outputs (``rel_req_ready``, ``prb_in_ready``, ``axi_awready``, ``axi_wready``,
``axi_arready``) are registers that reset to 0, beats and acknowledgements are
ignored, and no command, token, flush or probe leaves. After the pins rise the
ports take their first transfer as follows, counting from the first cycle in
which the pin is high as cycle 0 (one cycle later where the rising edge meets
a metastable first stage).

.. list-table::
   :header-rows: 1

   * - port
     - first cycle that takes a transfer
   * - ``swp_*``, ``wbk_*`` of every tile
     - 6
   * - ``rel_req_*`` (ready high)
     - 8
   * - ``fab_credit``
     - 5
   * - ``prb_in_*`` (ready high)
     - 6
   * - ``axi_*`` (ready high)
     - 5 ``clk_cfg`` cycles

A tile on its own has ``rst_sync_n`` as a synchronous input: its logic is in
reset one cycle after ``rst_sync_n`` is seen low, a beat is taken from the
first cycle after ``rst_sync_n`` rises and ``rel_req_ready`` rises two cycles
later. Its shortest reset is two cycles.

Tile
----

Release table
~~~~~~~~~~~~~

The tile holds up to DEPTH = 48 releases in a ring of flops. A request is
accepted in a cycle in which ``rel_req_valid`` and ``rel_req_ready`` are both
high, written into the entry at the tail one cycle later, and freed from the
head in allocation order. ``rel_req_ready`` comes straight from a register: it
is high when the ring, counting a request still on its way into it, has a free
slot after the current cycle. On a full ring a completion in cycle *c* raises
``rel_req_ready`` in cycle *c* + 1.

Each entry holds the request's fields (wavefront, scope, epoch, group, written
through one clock gate an entry), a generation bit, its pass state and a line
count of 14 bits. The count is wide enough never to wrap, since one pass
attributes at most 1,024 sets times 8 ways = 8,192 lines to an entry.

Sweep beats and passes
~~~~~~~~~~~~~~~~~~~~~~

In any cycle the slice may present one sweep beat: a set index, a replay flag
and the state, scope and epoch of the set's eight ways. Regular beats (replay
flag 0) present the sets in increasing order, wrapping from 1023 to 0, so
that any 1,024 consecutive regular beats cover every set once.

An entry takes part in the beats presented in or after the cycle in which its
request was accepted. Its pass begins with the first regular beat it takes
part in and takes in 1,024 regular beats: it ends with the beat whose set
precedes the pass's first set. Only entries in their pass are compared. Pass
membership is decided at the compare stage from the beat's own set index, and
the end of the pass is booked with the beat's last match at stage 5, so the
bookkeeping always sees the same pass as the compare.

Matching and attribution
~~~~~~~~~~~~~~~~~~~~~~~~

A line matches an entry in its pass when it is dirty (state 2), its scope is
no wider than the entry's (scope values 0 to 3, wider is larger), and its
epoch is not newer than the entry's: with 12-bit modular arithmetic,
(entry epoch - line epoch) mod 4096 is below 2048. All 8 x 48 comparisons are
made every cycle. Each matching line is attributed to its oldest matching
entry in ring order (from the head), and the entry's count grows by every line
attributed to it, the lines named in the replay mask included, when the
regular beat is booked.

The first four matching lines in lane order become the beat's downgrade
commands in command slots 0 to 3. Any further matching lines are named in the
beat's 8-bit replay mask, and the tile records, for each set with a non-zero
mask, the replayed ways and the entry each was attributed to. At most four
ways of a set are ever replayed.

Replay
~~~~~~

The slice presents each set named in a replay mask again, in the order the
masks arrived, in a beat with the replay flag set. In a replay beat only the
recorded ways of the oldest recorded set are eligible, and counts do not grow
again. Each recorded way that is dirty in the replay beat issues a command to
its recorded entry, whatever its scope and epoch are by then. A recorded way
that is not dirty (the slice may have written the line back on its own before
the mask reached it) issues nothing and takes one off its recorded entry's
count. These decrements are summed per entry at stage 4 and booked at stage 5
with that cycle's acknowledgements, so for a replay beat presented in cycle
*t* each one acts as an acknowledgement of its entry presented in cycle
*t* + 3, with the same checks. A
replay beat whose set is not the oldest recorded set, or that comes with
nothing recorded, issues nothing and raises the tile's replay error flag. The
record holds 12 sets; the integration notes bound the slice to four replayed
sets outstanding, and the eight beats that can be in the pipeline before the
slice sees their masks fill the rest.

Acknowledgements and completion
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each writeback acknowledgement names an entry and takes one off its count;
four can arrive in a cycle. An acknowledgement and new matches for one entry
in one cycle are applied together. An acknowledgement for a free slot, or one
that would take a count below zero, is dropped and raises the tile's
acknowledgement error flag.

The head entry completes when its pass has been booked as ended and its count
is zero. It then sends its request's 32 bits as a token on ``tok_valid`` and
``tok_data`` and frees its slot, at most one a cycle, provided it holds one of
its two token credits; the top returns a credit on ``tok_credit`` for every
token it takes. A slot freed in this way cannot be named by any beat still in
stages 3 to 5, because a completed entry's pass was over before its last match
was booked.

Pipeline
~~~~~~~~

The tile has one register stage a step and never stalls. A beat on the west
ports in cycle *t* gives its commands and replay mask on the east ports in
cycle *t* + 7, for every beat.

.. list-table::
   :header-rows: 1

   * - stage
     - register holds
     - place
   * - 1
     - the beat, the request and the acknowledgements as they came in
     - west edge (acknowledgements at the east edge)
   * - 2
     - four copies of the beat's line fields, one for each twelve rows
     - west of the array
   * - 3
     - 8 x 48 match bits, pass ends of the beat, recorded ways no longer dirty
     - match array
   * - 4
     - oldest matching entry of each line, each entry's count of recorded
       ways no longer dirty
     - east of the array
   * - 5
     - command slots, replay mask; counts and pass ends booked
     - east third
   * - 6
     - commands with their entries' fields
     - east third
   * - 7
     - east output registers
     - east edge

Status
~~~~~~

The tile reports to the band the number of live entries (``stat_live``), an
idle flag that is high when the ring and its input register are empty and both
token credits are home (``stat_idle``), and one-cycle pulses of its two error
flags (``stat_err``). ``rel_hold`` from the band closes the request port:
``rel_req_ready`` is low from the second cycle after ``rel_hold`` is seen.

Top
---

Token path
~~~~~~~~~~

Each tile's token passes a channel register to a two-entry input buffer in
the band, which returns the tile's credits. Three levels of pairwise merge
nodes follow. A node whose two inputs hold equal tokens in one cycle passes
one token with the union of their tile masks; with unequal tokens one side
passes and the sides take turns. The tree delivers at most one merged token a
cycle to the group table.

A token from a tile outside the mask in use is dropped at its input buffer,
its credit returned and the error flag ``TOKEN_OUTSIDE`` raised.

Group table
~~~~~~~~~~~

The group table has one slot per group (64 slots). Each slot holds up to
Q = 4 places in release order, each a valid bit and the mask of tiles whose
tokens have arrived. Every slice receives one group's releases in the same
order, and no two releases in flight are equal in all 32 bits, so each tile's
tokens for a group arrive in release order and a merged token belongs to the
oldest place of its group that none of its tiles has reached yet; if there is
none, it opens the next free place. A token never waits for a slot, so the
table cannot deadlock. A token that finds all Q places of its group open
breaks the Q bound of the interface: it is dropped and the error flag
``GROUP_BREACH`` is raised.

A place is complete when its mask covers the mask in use. It then leaves the
slot, the later places move up, and the merged token with the place's mask
goes to the flush queue. A token takes four cycles in the table: its group
is decoded, its slot read (the updates of the two tokens ahead of it
bypassed into the read), the update computed and the slot written. The write
has a cycle of its own because the update goes to all 64 slots.

Identifying a place by order rather than by its stored token keeps each slot
at 36 bits. The first layout stored the whole token with each place and
checked it, and the slot read then missed the period by 154 ps at placement;
the check would only have caught a slice that breaks the order rule.

Flush queue and fabric credits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Complete releases wait in order for a fabric credit. After reset the block
holds FAB_CREDITS = 4 credits; each flush takes one, and each pulse on
``fab_credit`` returns one and retires the oldest flush in flight, in the
order the flushes were sent. A flush is in flight from the cycle after it
appears on ``fab_flush`` until its credit. The north interface counts the
flushes in flight at the port, and a credit that finds none there is ignored
and raises the error flag ``CREDIT_OVERFLOW``, so a credit in the cycle a
flush is sent retires an older flush only, and a stray credit never retires
a flush that is still on its way from the band. A credit reaches the
queue in the third cycle after ``fab_credit`` and retires its flush in the
fourth, the next waiting flush is sent in the cycle after, and it reaches
the port three cycles after it is sent. A credit in cycle *k* thus puts the
next waiting flush on ``fab_flush`` in *k* + 8, so the fabric's credit loop
takes eight cycles plus the fabric's own delay (measured at the ports by the
order bench). The queue holds 16 releases, waiting and in
flight together, and closes the group table's input while four or fewer
places remain, which covers the tokens in the table's stages.

Each flush carries the release's group, epoch, scope and wavefront, the tile
mask that completed it and an 8-bit sequence number that counts flushes from
zero after reset. Each group remembers the sequence number of its newest flush
that is queued or in flight.

Probe ordering
~~~~~~~~~~~~~~

Probes from the other die enter a two-entry buffer in the north interface and
move on credits, through the link stage, into the 16-entry probe buffer in the
band, in arrival order. As a probe is written there it notes the newest flush
of its group that is queued or in flight. It leaves, in arrival order behind
every earlier probe, once that flush has been retired by a credit, and passes
a two-entry output buffer in the north interface. At the ports this means that
a probe accepted in cycle *c* appears on ``prb_out`` only after a credit has
been returned for every flush of its group that was sent on ``fab_flush`` up
to cycle *c* + 7. Whether it also waits for a flush of its group sent later
depends on how long the probe waited in the north buffer, so that order is
free.

The bound follows from the path. A probe accepted in cycle *c* is written
into the band's buffer, and looks up its group, in cycle *c* + 4. A flush
that the queue sends in cycle *s* is on ``fab_flush`` in *s* + 3, so every
flush on the port by *c* + 7 was queued by *c* + 3 and is seen by the
lookup, while one on the port in *c* + 8 was queued in the lookup's own
cycle and is not. The link stage adds one cycle to each of the two paths,
which moves the bound from *c* + 5 to *c* + 7.

The output buffer in the north interface holds two probes and is filled on
its own credits, whose round trip through the link stage takes nine cycles.
A probe that waits for nothing takes ten cycles from ``prb_in`` to
``prb_out``, and with ``prb_out_ready`` held high probes leave at two every
nine cycles. A probe's wait ends for good in the cycle after its flush
retires, however long ``prb_out_ready`` then stays low.

Strict probe order
~~~~~~~~~~~~~~~~~~

Metal revision 02 (release 1.2, made as a metal-only change on the release
1.2 base layout) adds the register ``PROBE_ORDER`` at 0x02C, whose bit
``STRICT`` makes every probe wait for the flushes of all groups. It is a
fallback for a fabric that does not keep flushes of different groups ordered
against probes. With ``STRICT`` = 1, a probe accepted in cycle *c* appears on
``prb_out`` only after a credit has been returned for every flush sent on
``fab_flush`` up to cycle *c* + 7, whatever its group. As in the group mode,
whether it also waits for a later flush is free. With ``STRICT`` = 0 the
probe path behaves exactly as described above.

The design changes only the probe's lookup. Where the probe buffer looks up
its wait, the flush queue offers either the newest flush of the probe's group
or, with ``STRICT`` set, the newest flush of any group, which is the one
numbered one below the next sequence number to be queued. A strict probe
always notes a wait, and when no flush is queued or in flight the retired
count already equals the next number, so its wait ends in the lookup's own
cycle. The bound of *c* + 7 follows from the same path as in the group mode.

``STRICT`` is read at the lookup, and a probe reaches the lookup in cycle
*c* + 4 only when the band's buffer has room. With its 16 places full a probe
waits in the north interface for as long as the band's oldest probe waits for
its flush, so a setting cannot be tied to the cycle in which it changes. The
rule at a change is therefore stated per probe:

- A write of ``PROBE_ORDER`` changes ``STRICT`` at the clock edge that
  raises ``axi_bvalid``, so the new value holds from the first cycle of the
  response.
- A configuration reset clears ``STRICT`` at the fourth ``clk_cfg`` edge
  (the eighth ``clk_core`` edge) after the edge that first samples
  ``rst_cfg_n`` low: three synchronizer stages and the reset's register
  stage.
- Every probe accepted 5 or more ``clk_core`` cycles after the first cycle of
  the response, or after the cycle that ends with the edge that first samples
  ``rst_cfg_n`` low, follows the new setting. A probe accepted earlier and
  still in the block may follow either setting.

A probe accepted in cycle *c* reads ``STRICT`` in cycle *c* + 4 at the
earliest. For the reset, ``STRICT`` is 0 from cycle *s* + 9, where *s* ends
with the sampling edge, so the 5 cycles are exact (a probe accepted in *s* + 4
can still be looked up as strict). For the write, a probe accepted even 4
cycles before the response already reads the new value, and the one number
of 5 cycles serves both events. Software must therefore set ``STRICT`` before
probes flow.

A core reset alone leaves ``STRICT`` as it is and clears the probes with the
buffers. A configuration reset alone returns ``STRICT`` to 0 while the core
keeps running: probes already in the band keep the wait they noted, and probes
waiting in the north interface follow the rule above. With both resets the
block starts in the group mode.

Strict mode costs latency, not order. A strict probe waits for the newest
flush queued at its lookup, so with releases flowing it waits for up to 16
flushes in the queue and 4 in flight to be credited, where a group-mode probe
waits only for its group's. The probe path's rate (two probes every nine
cycles) is unchanged while probes wait for nothing, and the probes behind a
waiting one queue up in the band and then in the north interface, as in the
group mode. A strict probe waits on every group's flushes, so the fabric must
return credits whatever the probe port does.

Participation mask
~~~~~~~~~~~~~~~~~~

The register ``PART_MASK`` (default ``0xFF``) names the tiles that take part in
releases. The mask in use lives in the core domain. While the two differ the
block holds every tile's request port closed (``rel_hold``) and waits eight
cycles for the hold to reach the tiles and their status to return. It then
takes the register's value in the first cycle in which every tile is idle and
the token path and group table are empty, and the ports open again. Every
release therefore completes under the mask that was in force when its first
tile accepted it, and a configuration reset never changes the mask of a
release in flight. If the register returns to the mask in use before the
switch, the ports open again and the mask stays as it is. ``MASK_STATUS``
shows the mask in use and whether a switch is waiting.

Slices present their requests independently, so the hold can find a release
that some tiles of the mask in use have taken and others have not, for
instance because one tile's ring is full or because the hold arrived between
two slices' acceptances. Such a release keeps its place in the group table
until the other tiles take it. The band therefore counts each tile's
acceptances since the last switch, tapped at the channel registers, and while
the switch waits it opens the port of every tile of the mask in use whose
count is behind another's. An opening is a one-cycle low on that tile's own
``rel_hold``, which gives the tile at most one cycle of ``rel_req_ready``, and
the band decides again 8 cycles later, when the acceptance has passed the
channel and band registers into the count and its compare. Two tiles of one
mask differ by at most the 256 releases that may be in flight (Q = 4 in each
of 64 groups), so 10-bit counts compared modulo 1,024 tell which one is
behind.

Releases of different groups may reach the slices in different orders, so
equal counts do not prove that every tile has taken the same releases. If the
counts are equal, every tile is idle and the token path has been empty for
eight cycles while the group table still holds a place, each tile of the mask
lacks a release that another has taken, and every tile of the mask is opened
once. Releases taken in this catch-up complete under the old mask like the
others.

The switch waits for every lagging tile of the old mask to take the releases
that the others have taken, one every 8 cycles while its ring has room and
its slice presents them, and then for one pass and the acknowledgements after
it. A round of equal counts with a place still open adds one more pass and
its acknowledgements.

For example, with tile 0's ring full at 48 releases and tiles 1 to 7 at 50, a
write of ``0x7F`` opens tile 0 every 8 cycles. Tile 0 takes releases 49 and 50
as its first entries free, both flush with tile mask ``0xFF``, and the switch
completes one pass after tile 0 took release 50.

North interface
~~~~~~~~~~~~~~~

The band lies about 255 um south of the north end band, so every north port
is registered in the north end band: the flush and its valid, the incoming
credit, and the two two-entry probe buffers. The signals between the north
interface and the band are registered at both ends, and a link stage
(``rel_north_link``) in the channel between tiles 5 and 6 registers them once
more halfway, so that no data path crosses more than two tiles in a cycle.
The north interface's copy of the core reset is the exception: it is taken
from the band's reset register, like every other copy, so that all copies
leave reset in the same cycle, and its one path of about 255 um is timed like
any other. Every
signal across the link runs on credits (fabric credits, the band's 16 probe
places, the north output buffer's two places), so the stage changes only the
round trips, never what is sent. A flush leaves two cycles after the queue
sends it, and a fabric credit reaches the queue two cycles after
``fab_credit``.

With one cycle between the band and the north interface, the first layouts
closed with 0 to 10 ps of setup slack on these paths, and two layouts of one
RTL differed by up to 100 ps there, so that no change of the grid or the
routes could be made without reopening them. Each leg now spans about 128 um.

Register block
~~~~~~~~~~~~~~

The register block is an AXI4-Lite slave on ``clk_cfg`` with a 12-bit word
address. It holds the participation mask and reads the core's status
registers directly, since ``clk_core`` is synchronous to ``clk_cfg`` at twice
its rate. Writing ones to an error register clears those flags in the core
domain; a flag set in the same cycle stays set. A write and a read of one
register in one cycle read the value from before the write. An address
outside the map answers SLVERR and reads zero.

Metal revision 02 adds ``PROBE_ORDER`` at word 0x00B, held on ``clk_cfg`` and
reset by ``rst_cfg_n`` only, and reads ``ID`` as 0x5052_4C02 (the low byte is
the metal revision). The strict bit is read by the core's lookup directly, as
the participation mask is. A register access sees no other difference with
``STRICT`` = 0: 0x02C answers OKAY where the base design answered SLVERR.

Floorplan
---------

The block is a tall rectangle with the tiles in one column. The tiles span its
width, ``u_tile_0`` at the south, and the top's own logic sits in a band
between ``u_tile_3`` and ``u_tile_4``. Tiles 0 to 3 stand in R0 and tiles 4 to
7 are mirrored (MX), so that every tile's band-facing edge, which holds its
token, status, hold, reset, scan and clock pins, faces the band.

Tile outline
~~~~~~~~~~~~

The tile's outline is its cell area after the scan swap (4,151 um2 in the
frozen RTL) over the 62% utilization, twice as wide as high, with an even
number of rows of 0.27 um and a width on the 0.054 um site grid: a core of
114.858 x 58.32 um (216 rows) and a die of 117.018 x 60.48 um with a 1.08 um
margin. Slice requests and beats enter on M4 at the west edge, commands and
acknowledgements leave on M4 at the east edge, band signals use M5 on the
north edge, wholly inside the outline, with the clock pin at its middle and
the other band pins in three windows beside it that keep clear of the
columns of the block's M5 straps over the channel in front of the tile.
Inside, the data flow runs west to east: input registers, the table and the
match array, select and compaction, output registers. The tile routes on M1
to M6. Every input's buffer is a BUFx4f at its pin, so that each input port
drives a short stub and the tile's Liberty, which lumps a port's wire into
its pin capacitance, agrees with the routed tile when a driver is put at
the pin.

The tile's power grid, whose M6 straps are its supply pins, is given under
Power below.

Block outline
~~~~~~~~~~~~~

The block's width is the tile's plus a 4 um margin on each side, rounded up
to 2.16 um, the step that the rows (0.27 um) and the M4 tracks share, so
that the tiles' pins stay on the block's tracks: 125.28 um. The tile column
stands 4.32 um from the west edge, the nearest step to the middle, which
leaves 3.942 um on the east. The outline is frozen at 125.28 x 578.88 um
(see RTL freeze below), so the band takes whatever height the other regions
leave. The heights are, from south to north:

.. list-table::
   :header-rows: 1

   * - region
     - height
     - contents
   * - south end band
     - 4.32 um
     - register port and scan pins, their buffers, repeaters
   * - tiles 0 to 3 with three channels
     - 4 x 60.48 + 3 x 3.78 um
     - tiles; channel registers of tiles 0 to 2 in the channels
   * - band
     - 54.0 um, the top's cells at about 60%
     - the top's logic, the channel registers of tiles 3 and 4, the band's
       registers toward the north link at its north edge, the token
       receivers' buffers at both edges
   * - channel between tiles 4 and 5
     - 4.32 um
     - channel registers of tile 5
   * - channel between tiles 5 and 6
     - 8.64 um
     - channel registers of tile 6, the north link stage west of them
   * - channel between tiles 6 and 7
     - 3.78 um
     - channel registers of tile 7
   * - north end band
     - 8.64 um
     - north interface and its pins

The channels are 3.78 to 8.64 um high and the end bands 4.32 and 8.64 um,
within the 10 um the plan allows. A band sized only for what the channels
could not hold (21.6 um) spilled 10,000 of the top's cells into the pin
stubs, where their routes overflowed. The band therefore holds the whole of
the top's logic, the channels and end bands keep soft placement blockages,
and the stubs beside the tiles are blocked except for a 2.7 um column at the
die's edge. Each tile's west and east pins are matched by a block pin on the
same M4 track at the block's edge, with a port buffer fixed in that column
beside it. Every port keeps its buffer through repair, since the net between
the two is held from placement on. Beside tiles 4 to 7 the west column holds the port buffers alone,
since repair otherwise put its buffers for the north link's legs there and
the stub beside tile 4 overflowed.

Regions keep a few groups where their function needs them. Each tile's
channel registers stand in front of its band pins. The north link stage
stands in the west half of the channel between tiles 5 and 6, straight
above the band's registers toward the north at the band's north-west edge,
so that both of its legs run north-south over two tiles. Those legs are
single wires: repair had strung up to six buffers on each although they met
setup by 190 ps, and the buffers overflowed the end of the channel. The
token receivers' buffers and pointers stand at the band's south and north
edges beside the merge tree that reads them, while their input registers are
free to stand between the channel and the band. Drawn by its channel
registers, tile 6's receiver had spread over the channel, 130 um from the
tree (-68 ps).

Power
~~~~~

Both levels are fed from the block's bumps. The current comes down the M9
straps under the bumps, spreads on M8 and M7, enters each tile at its M6
pins where the block's M7 straps cross them, and reaches the cells through
the tile's M5 straps and its M1 and M2 rails. M8 and M9 carry no signals, so
they can be as dense as the drop needs. Power and static IR drop are signed
off at TT and the kit's nominal supply of 0.70 V, with the activity of each
level's testbench in its virus run.

Supply current
^^^^^^^^^^^^^^

A level's current is its virus power over 0.70 V. The block's power counts
the top's own cells and the eight tiles, each tile at the activity of the
tile bench's virus run.

.. list-table:: Virus power and supply current at TT, both grades
   :header-rows: 1

   * - level
     - grade
     - virus power
     - run
     - current at 1x
     - current at 1.25x
   * - tile
     - 1.5 GHz
     - 13.50 mW
     - signoff-tile-8
     - 19.3 mA
     - 24.1 mA
   * - tile
     - 1.6 GHz
     - 14.36 mW
     - signoff-tile-1600-2
     - 20.5 mA
     - 25.6 mA
   * - block with its eight tiles
     - 1.5 GHz
     - 122.9 mW
     - signoff-block-11
     - 175.6 mA
     - 219.5 mA
   * - block with its eight tiles
     - 1.6 GHz
     - 130.7 mW
     - signoff-block-1600-2
     - 186.8 mA
     - 233.5 mA

Both rails share one bump array of 50 um pitch, 3 x 12 sites divided as a
checkerboard (integration notes, section Floorplan, bumps and power), so
each rail of the block takes its current through 18 bumps, on average
9.76 mA a bump at 1x and 12.19 mA at 1.25x at 1.5 GHz, and 10.38 mA and
12.97 mA at 1.6 GHz. The 1.6 GHz grade draws 6.3% more than the 1.5 GHz one
on the same layout (power follows the clock, leakage aside), and one grid
serves both grades: both grades' drops stay within their shares below. The
power and the drops in the tables here are those of the whole sign-offs of
commit ``417bad4`` (those of ``1a1e97f`` were the same) on the per-rail
bump grids, and each sign-off simulates at its own grade's period. The
shared bump array of ``6fc84df`` has its drops in the grid's history below
(How the grid got here), from the IR checks alone, and no whole sign-off
of it has been completed.


The block takes the larger share because spreading the current from 18
bumps a rail, a rail's nearest two 70.7 um apart, over the whole outline
dominates. The tile's sign-off holds
its 11 M6 pin shapes of each rail at the ideal supply and reads the drop
from there. The block's analysis puts each tile's whole current into its
pins at the tile's middle, so the block's drop at a tile is read at that
node. ``make ir-sum`` adds the worst point of each level per rail. The sum
overstates the drop, since the two worst points need not lie together.

.. list-table:: Static drop at virus power, of 0.70 V, both grades
   :header-rows: 1

   * - level
     - grade
     - run
     - VDD at 1x
     - VSS at 1x
     - VDD at 1.25x
     - VSS at 1.25x
   * - tile
     - 1.5 GHz
     - signoff-tile-8
     - 0.22%
     - 0.21%
     - 0.28%
     - 0.26%
   * - tile
     - 1.6 GHz
     - signoff-tile-1600-2
     - 0.23%
     - 0.23%
     - 0.29%
     - 0.28%
   * - block
     - 1.5 GHz
     - signoff-block-11
     - 1.10%
     - 1.21%
     - 1.37%
     - 1.52%
   * - block
     - 1.6 GHz
     - signoff-block-1600-2
     - 1.17%
     - 1.29%
     - 1.46%
     - 1.61%
   * - both, worst points added
     - 1.5 GHz
     - 
     - 1.32%
     - 1.43%
     - 1.65%
     - 1.78%
   * - both, worst points added
     - 1.6 GHz
     - 
     - 1.40%
     - 1.52%
     - 1.75%
     - 1.90%

The 1.25x columns are 1.25 times the 1x figures as the runs recorded them
(``make ir-sum``), to two places. The worst sum, VSS at 1.6 GHz, is 1.90%
of the 3% limit. The block's worst points are at both grades a clock
buffer of the north interface's feed in the north band (VDD) and tile 0's
node (VSS). The maps of both rails of both levels at each grade are in
doc/images (``ir_*_vdd.png``, ``ir_*_vss.png``, the 1.6 GHz ones with
``_1600``).

Signal tracks under the tile's straps
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The straps that hold the tile's drop down take M5 and M6 tracks that the
match array's compare needs. A track counts as lost where a minimum-width
wire on it would come closer to a strap than 0.072 um, the spacing that the
technology LEF asks between a wide wire and a minimum one, so each pair
takes its own span plus that spacing and half a wire on either side,
divided by the layer's track pitch.

.. list-table:: Signal tracks that the tile's straps take
   :header-rows: 1

   * - layer
     - track pitch
     - pair span
     - span lost
     - tracks lost a pair
     - tracks a pitch of pairs
     - share lost
   * - M5 (vertical)
     - 0.048 um
     - 0.312 um
     - 0.480 um
     - 10
     - 56.25 (2.7 um)
     - 17.8%
   * - M6 (horizontal)
     - 0.064 um
     - 0.672 um
     - 0.848 um
     - 13.25
     - 84.375 (5.4 um)
     - 15.7%

Counted at the tracks' own positions over the core, the straps take 419 of
2,393 M5 tracks and 144 of 911 M6 tracks. At the first M5 pitch of 5.4 um
the loss on M5 was 8.9%, so halving that pitch for the drop took another
8.9% of the M5 tracks. The stacked vias from M2 to M5 under every M5 strap
also take short pieces of M3 and M4, which are not counted here.

How the grid got here
^^^^^^^^^^^^^^^^^^^^^

The tile's grid changed once. The first routed tile dropped most between
M5 straps at (25.6, 43.5) um, where the M2 rails ran 2.7 um each way to a
strap, so the M5 pitch was halved. The denser straps left one short on M2
at a placement density of 0.68 and none at 0.64.

.. list-table:: The tile's grid on the way
   :header-rows: 1

   * - run
     - commit
     - tile grid
     - VDD
     - VSS
   * - route-1
     - 4e37ab6
     - M5 pairs at 5.4 um
     - 0.50%
     - 0.56%
   * - route-2
     - 3502acf
     - M5 pairs at 2.7 um
     - 0.277% (the record gives one figure)
     -

Later layouts on the same grid gave 0.318% (signoff-tile-1) and 0.18% VDD
and 0.19% VSS (signoff-tile-3) before the present figures.

The block's first whole sign-off dropped most at the nodes of the end
tiles, ``u_tile_7`` on VDD and ``u_tile_0`` on VSS. Twice the M7 and M8
density and 2 um M8 and M9 brought VDD under the share, but VSS stayed at
2.17% at the south end of tile 0. The first VSS bump row stands 52 um from
the south edge there, and M8 began at the first VDD row (27 um), which left
that end of tile 0 to M7 alone. M8 now starts by the south edge. M9, at
2 um as thin as M7 (0.4 ohm a square), joined M7 only through M8, and with
straps under the bumps alone most of the current along the height ran on
M7, so one more M9 strap of each rail went between every two columns. That
left VSS at 2.07%. Every tile's node then read about 5 mV above the grid
around it, and the nearest M7 straps stood 1.7 and 2.4 um from the tiles'
middle, where the analysis puts each tile's current. The M7 straps were
shifted to put a pair there, and M8 went to 6.25 um.

.. list-table:: The block's grid on the way
   :header-rows: 1

   * - run
     - commit
     - block grid
     - VDD
     - VSS
   * - signoff-block-1
     - 4473ef6
     - M7 pairs at 10.8 um, M8 1.6 um wide at 25 um from the first VDD row,
       M9 1.6 um wide under the bump columns
     - 3.1%
     - 3.6%
   * - signoff-block-2
     - 8855434
     - M7 at 5.4 um, M8 at 12.5 um, M8 and M9 2 um wide (fb9a704)
     - under the share
     - 2.17%
   * - signoff-block-3
     - 4a55bde
     - the same grid
     - 1.81%
     - 2.17%
   * - signoff-block-4
     - 41931b9
     - M8 from the south edge (20f7ab1), an M9 strap of each rail between
       every two bump columns (8bff44d)
     - 1.74%
     - 2.07%
   * - signoff-block-5
     - fc586e0
     - an M7 pair over every tile's middle, M8 at 6.25 um (fc586e0)
     - 1.13%
     - 1.17%
   * - signoff-block-8
     - 0e66a70
     - the same grid, with the tiles' clock pins delayed and the tile's
       input buffers at its pins
     - 1.22%
     - 1.19%
   * - so_ir_4
     - 6fc84df
     - one bump array of both rails in a checkerboard, M9 2 um straps
       alternating between the rails every 3.125 um
     - 0.90%
     - 0.90%
   * - release-8
     - 63ccd31
     - the same grid, on release 1.4's RTL and layout
     - 0.94%
     - 0.95%
   * - release-9
     - 55a8b1a
     - the same grid, on release 1.4's layout before its setup steps
     - 0.94%
     - 0.95%
   * - release-10
     - b63507a
     - the same grid, on release 1.4's layout before its hold trim
     - 0.94%
     - 0.95%
   * - release-11
     - 40ba6ab
     - the same grid, on release 1.4's final layout
     - 0.94%
     - 0.95%

Until then each rail had its own 50 um grid, VSS 25 um off VDD, so that
neighbouring supply bumps stood 35.4 um apart. Both rails now share one
array of 50 um pitch, which leaves 18 bumps a rail instead of 22, a rail's
nearest own bumps 70.7 um apart, and bumps of both rails in every column.
M9 went from two 2 um straps a rail every 50 um to straps alternating
between the rails every 3.125 um, with a VSS strap centred under every
column, so that every pad lands on its own rail's straps centred on it.
The drop came down on both rails at both grades (0.95% VDD and 0.96% VSS
at 1.6 GHz, so_ir_3), the worst points now at the nodes of ``u_tile_5``
(VDD) and ``u_tile_2`` (VSS), since the denser M9 more than makes up for
the fewer bumps.

The block's run record "Block: closing the static IR drop" in runs/ has the
sign-off's report lines of these runs and what the changes did to timing.

Clocks in the layout
~~~~~~~~~~~~~~~~~~~~

``clk_core`` enters at the band on the west edge. The tree builder makes the
tree of the band, the near channels and the tiles' clock pins, counting each
tile's insertion delay as its clock pin's sink delay, so that the tiles'
registers and the top's port registers are clocked together at every corner.
By its routes, though, the builder left the tiles' registers up to 56 ps
before the top's mean arrival at SS, and unevenly, while the tiles' port
budgets take them at the mean. The tree stage therefore measures each
tile's clock pin by global routes, adds the insertion delay of the tile's
view (the midpoint of its early and late clock-tree paths, 165.4 ps at SS),
and puts BUFx4 delay buffers of about 26 ps at the pin until the tile lies
within half a buffer of the mean of all the top's registers.
The north end band and the channel registers of tiles 5 to 7 lie too far up
for that tree: by their routes they came 90 to 145 ps late. Each of these
groups has its own chain of buffers from the tree's root, one in each channel
on its way, a tree of its own below the chain with its buffers in the
group's region, and delay cells at the chain's head that bring its mean
arrival to the band's at the fast corner, where wire counts most against the
cells. The north interface's registers all share one feed: its input
handshake registers once came 20 ps earlier for their inputs' hold, but at
SS that put them 55 ps before the mean, over the 33 ps that the port
registers may stray, so the ECO stage pads those inputs instead. Balanced
at FF, the routed north interface still stood 21 ps before the port
registers' mean at SS at 1.6 GHz, its earliest register 31.8 ps, over the
31.25 ps that grade allows; the ECO stage makes the first buffer of its
chain a BUFx6f, 4.5 ps later at SS and 0.4 ps at FF, which keeps the north
inputs' hold at FF as it was. ``clk_cfg`` feeds the register block; delay buffers at its pin
bring its registers to ``clk_core``'s mean arrival, since the two clocks are
synchronous and exchange data.

Scan chains
~~~~~~~~~~~

Every flop of both levels except those of the two reset synchronizers is a
scan flop. The flops take their scan versions after the floorplan and are
stitched by location after the first global placement, each chain in rows of
about 40 flops that alternate in direction.

The tile's 5,488 flops formed four chains of 1,372 on ``scan_in[3:0]`` and
``scan_out[3:0]``, each a horizontal band of the tile; with release 1.2's
12 spare flops they hold 1,375 each. The tile's placement
writes down the chains' lengths, and the block's stitching reads them.

The block has 16 chains on ``scan_in[15:0]`` and ``scan_out[15:0]``. Chain 15
holds the 99 ``clk_cfg`` flops of the register block alone, because no chain
may mix the two clocks. Chains 0 to 14 carry the 32 tile chains and the top's
8,120 ``clk_core`` flops. The tile chains are dealt out whole and in order
from ``u_tile_0`` upward, as evenly as 32 over 15 allows, and then each of
the top's flops goes to the chain that is shortest at the time. The top's
flops are taken from south to north, so that a chain's own flops lie near its
tiles.

.. list-table:: Block chains of release 1.1 (release 1.2 adds the spare
   flops: ``clk_core`` chains of 3,395 to 4,127, the ``clk_cfg`` chain of 111;
   the integration notes list them)
   :header-rows: 1

   * - block chains
     - tile chains
     - top flops
     - length
   * - 0 to 7
     - two each, all four of ``u_tile_0`` to ``u_tile_3``
     - 625 each
     - 3,369
   * - 8 to 12
     - two each, ``u_tile_4`` and ``u_tile_5``, chains 0 and 1 of
       ``u_tile_6``
     - 624 each
     - 3,368
   * - 13
     - chains 2 and 3 of ``u_tile_6``, chain 0 of ``u_tile_7``
     - none
     - 4,116
   * - 14
     - chains 1 to 3 of ``u_tile_7``
     - none
     - 4,116
   * - 15
     - none
     - 99 of ``clk_cfg``
     - 99

The chains of one clock may differ in length by at most one tile chain
(1,372 flops) in the block, and by one flop in the tile. A tile chain cannot
be split, and with 32 of them on 15 chains two block chains must take three,
so 4,116 flops is the shortest that the longest chain can be while
``clk_cfg`` keeps a chain of its own. A pattern load therefore takes 4,116
shift cycles.

Spare cells
~~~~~~~~~~~

From release 1.2 both levels carry clusters of spare cells in their base
layers, so that a small fix after tapeout needs new metal only. The place
stage puts them into free sites after its last detailed placement, with every
functional cell locked, and stops if any functional cell moved. A cluster
holds inverters and buffers, NAND2, NOR2, AO21, AO22, OAI21 and OAI22 gates,
a TIEHI and a TIELO cell, and, where its region has flops, scan flops. The
kit has no 2-input multiplexer, so the block's control clusters carry 14 AO22
gates and 6 inverters each, since an AO22 with an inverted select is one. The
block's NAND2 and NOR2 spares are x1 and its channel and end band clusters
carry BUFx4f repeaters, because a fix there drives nets of tens to hundreds
of um. All spares are LVT.

.. list-table:: Spare clusters
   :header-rows: 1

   * - level and region
     - clusters
     - cells each
     - spare flops each
   * - tile, four rows of three
     - 12
     - 25 (23 gates, 2 ties)
     - 1 of ``clk_core``
   * - band, by ``u_flush``'s counters and its entries, by the gates that
       load the probe entries' ``seq_q`` and ``wait_on`` (the probe lookup),
       by the probe entries, and by each half of ``u_groups``
     - 6
     - 54 (49 gates, 5 ties)
     - 1 of ``clk_core`` and 1 of ``clk_cfg``; 1 and 2 by the lookup; 2 of
       ``clk_core`` by ``u_groups``
   * - edge columns, by ``u_regs``' write side (east) and read response
       (west) beside tile 0, its read data in each column beside tile 2, and
       ``u_mask`` beside tile 3
     - 5
     - 31 (28 gates, 3 ties)
     - 2, 2, 1 (east read data) and 2 of ``clk_cfg``; 2 of ``clk_core`` by
       ``u_mask``
   * - channels, two each
     - 12
     - 20 (18 gates, 2 ties)
     - none
   * - north end band, one at each end
     - 2
     - 20
     - none
   * - south end band, by the middle of the pins of the read data, read
       address and write channels of the register port
     - 3
     - 20
     - none

A control cluster stands at the cell nearest the median point of its group
of cells, kept 6 um inside its region's edges. That gives 300 spares in the
tile (0.9% of its cells, every cell within 20.8 um of a cluster) and 887 in
the top, 547 of them (2.55% of the band's cells) beside the control units,
where a fix of the top most likely lands. The register block's flops stand in
the edge columns beside tiles 0 to 3, not in the band, so its clusters stand
there; the columns are 4 um wide, so those clusters are smaller. The band
holds no ``clk_cfg`` register, but its clusters carry ``clk_cfg`` spare flops
for configuration bits that steer the probe and flush units, since such a bit
from a register column misses its ``clk_core`` endpoints across the block.
The end bands and the channels get gates only: the south end band is
4.32 um high and holds pins and repeaters, and a flop there would stretch a
clock tree for nothing. No cluster stands inside the north interface's
region, whose input paths set the block's setup slack at 1.6 GHz.

Spare gates have every input on their cluster's tie cells and their outputs
open. Spare flops have D on a tie-low cell, CLK on their clock before the
tree is built, so that the tree reaches them, and SE on the scan enable. Each
is stitched next to a chain flop near it, on a chain picked by count so that
no chain of its clock grows past the longest; the band's ``clk_cfg`` spares
enter the ``clk_cfg`` chain once, from the nearest register of the west
column. Using a spare later changes neither the tree nor the chains. Spare
gates and tie cells are kept from repair and buffering (dont_touch) from the
start, spare flops only once the tree is built, because the tree builder
stops on a dont_touch sink. One spare flop a tile cluster is deliberate: with
two, the tile's tree came out with 691 buffers instead of 388 and 30 ps more
insertion delay.

With the spares the tile's chains hold 1,375 flops each, the block's
``clk_core`` chains 3,395 to 4,127 and its ``clk_cfg`` chain 111. The
floorplan and scan check (``make check-floorplan``) counts the spares by
region and type, checks every tie-off, open output, clock and scan
connection, and fails on a floating spare input or a flop in the south end
band.

The pictures show where the spares stand, drawn by ``make pictures``
(``flow/spare_picture.py``) from the GDS of release 1.2's layouts: every
spare is filled and every cluster framed, and in the block's picture the
clusters inside its tiles are drawn in blue.

.. image:: images/rel_tile_spares.png
   :alt: the tile's spare clusters
   :width: 480

.. image:: images/padauk_rel_spares.png
   :alt: the block's spare clusters
   :height: 600

Metal-only changes
~~~~~~~~~~~~~~~~~~

A metal-only change keeps every cell of the base in its place, with its
master, orientation and scan and clock connections; it adds, removes, moves
and resizes nothing, and it leaves the clock tree, the pins, the outline and
the power grid as they are. It may connect spare cells, disconnect and
reconnect the pins of the nets it joins, and route those nets, on M1 to M9
and the vias between them. Every other net keeps its wiring exactly.

We make such a change in these steps (``make eco-layout``, then ``make
eco-check``):

1. The RTL change is a patch (``eco/rtl.patch``) applied to a copy of the
   frozen RTL, and the patched RTL is synthesized on its own, for the
   equivalence proof and the sign-off.
2. No tool computes the patch, so the change is written as gates of the
   spare kinds joined to nets of the base (``eco/probe_order.eco``). The
   base nets are found by their function, not their names: every net of the
   base netlist is simulated on random patterns, and a net serves where it
   equals the wanted term and reads the fewest inputs. The change reuses the
   base's own decodes wherever it can, so that it adds one gate, not a
   decode, to a timed path.
3. Each gate takes the nearest free spare of its kind; where a cluster has
   run out, a kind that can stand in with pins tied is taken. A new net
   whose loads stand far from its driver gets spare buffers on the way.
4. The changed nets lose their wiring and are routed in a session of their
   own, read from the DEF, in which every other net is special wiring and so
   cannot move, and the new wiring is spliced into the base's DEF. A plain
   detailed route on the routed block moves neighbours and clock trunks. A
   spare whose pins the held wires shut in is left out and the next nearest
   taken.
5. The result is compared with the base (cells added, removed, resized and
   moved, nets rerouted against the change's list), proved equal to the
   patched RTL, timed at both grades, and signed off with a ``[frozen]``
   table that keeps ports, pins and their order, outline, clock tree and
   base layers, and compares the wiring of every net but the change's.

The strict probe order change (metal revision 02) is the first such change.
On release 1.4's base it takes 97 spares: 16 AO22 (the eight lookup
multiplexers, seven XOR terms of the decrement and ``axi_rdata[0]``), 17
NOR2, 15 NAND2, 15 INV, 5 AO21, 3 OAI21 and 2 OAI22 in place of gates of
other kinds, 23 buffers on the long nets of ``STRICT`` and of the 0x02C read
decode and beside two tapped base nets, and one ``clk_cfg`` scan flop for
``STRICT`` beside the probe lookup. Each bit of ``enq_seq`` comes from a
spare inverter (or a NOR2 with one input tied low) on its register's QN
beside the register, since the base carries the bits only after small
inverters on the paths into the merge tree. Half of the spares stand within
2.2 um of the logic they join. The stage reroutes 183 nets and adds,
removes, resizes and moves no cell.

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit ``c2a870c``, once both levels had been routed
to GDS and run through the whole sign-off in every mode; their outlines
above follow from the tile's 62% utilization (tile 117.018 x 60.48 um,
block 125.28 x 578.88 um) and stay fixed. A change of the RTL needs a
reason from a report, a review or a failing test. Release 1.4 changes it for
two hangs (sections *Participation mask* and *Replay*); the benches stay
locked at release 1.3's, and a functional change of a released base goes in
as a patch and a metal-only change, as described above.

Timing budgets
--------------

Port budgets count from the mean clock arrival at the registers, with minimum
delays of zero. At the block the mean is taken over the block's own registers,
the tiles' registers not counted: the sign-off sees the tiles as macros, and
the flat timing of the whole block (``make flat``) names the block register
nearest that mean as its reference, so both judge the ports against the same
clock.

.. list-table::
   :header-rows: 1

   * - ports
     - block
     - tile
   * - west in (``rel_req_*``, ``swp_*``), ``rel_req_ready`` out
     - 280 ps
     - 290 ps
   * - east out (``dgc_*``)
     - 300 ps
     - 310 ps
   * - east in (``wbk_*``)
     - 270 ps
     - 280 ps
   * - north (``fab_*``, ``prb_*``)
     - 360 ps
     - none
   * - south (``axi_*``)
     - 600 ps of ``clk_cfg``
     - none
   * - band side of the tile
     - none
     - 400 ps
   * - scan ports
     - 600 ps in shift mode, 10 ps in functional mode
     - the same

A tile's west and east ports are the block's, through a 2.16 um stub on the
same track. The tile budgets add 10 ps to the block's for the stub and for the
offset between the tile's registers and the top's mean clock arrival, which
the top's tree keeps small by counting the tiles' insertion delays. The
offset is measured per corner in the flat timing runs (runs/). Band-side tile
ports are registered at both ends with up to four tiles of wire in between,
so they get 400 ps. The tester samples no scan output in functional mode, so
the scan ports keep all but 10 ps of the period there.

Uncertainty is 20 ps for setup and 8 ps for hold, plus 5% derates early and
late on cells and nets.

Speed grades
------------

The block is signed off at two speed grades on one layout. ``clk_core`` runs
at a quarter of the HBM pin rate of the stacks that the die is paired with:
1.5 GHz (666.7 ps) beside 6.0 Gb/s stacks and 1.6 GHz (625 ps) beside
6.4 Gb/s stacks. ``clk_cfg`` is ``clk_core`` divided by two at both grades
(1333.4 ps and 1250 ps). Function, ports, the seven-cycle beat-to-command
latency, scan shift at 200 MHz, uncertainty, derates, corners, the SLVT
share, the IR shares, the routing layers, the cell ceilings and both
outlines are the same at both grades; only the periods and the functional
port budgets differ.

.. list-table:: Port budgets by grade
   :header-rows: 1

   * - ports
     - block, 1.5 GHz
     - block, 1.6 GHz
     - tile, 1.5 GHz
     - tile, 1.6 GHz
   * - west in, ``rel_req_ready`` out, ``rst_core_n``
     - 280 ps
     - 263 ps
     - 290 ps
     - 273 ps
   * - east out (``dgc_*``)
     - 300 ps
     - 282 ps
     - 310 ps
     - 292 ps
   * - east in (``wbk_*``)
     - 270 ps
     - 254 ps
     - 280 ps
     - 264 ps
   * - north (``fab_*``, ``prb_*``)
     - 360 ps
     - 360 ps
     - none
     - none
   * - south (``axi_*``, ``rst_cfg_n``), of ``clk_cfg``
     - 600 ps
     - 563 ps
     - none
     - none
   * - band side of the tile
     - none
     - none
     - 400 ps
     - 375 ps

The west, east and south neighbours run on the same clocks, so their logic
shrinks with the period and each budget keeps its share of it, rounded up to
the ps (280 ps x 625 / 666.7 = 262.5 ps, so 263 ps). The north budget is
wire and the die-to-die edge, whose delay does not scale, so it stays at
360 ps and the block's own share of a north path falls from 307 ps to
265 ps. The tile's west and east budgets are the block's plus the same
10 ps for the stub and the clock offset as at 1.5 GHz, and its band side
keeps 60% of the period.

The constraints of both grades share one common file per level, arranged by
clock and interface (``constraints/padauk_rel_common.sdc``,
``constraints/rel_tile_common.sdc``). A grade file sets the periods and the
budgets (``padauk_rel_grade_1500.sdc``, ``padauk_rel_grade_1600.sdc`` and the
tile's), and each mode file sources its grade's before the common file
(``padauk_rel_func.sdc`` and ``padauk_rel_shift.sdc`` at 1.5 GHz,
``padauk_rel_1600_func.sdc`` and ``padauk_rel_1600_shift.sdc`` at 1.6 GHz).
The sign-off has a configuration for each level and grade on the same build
files: ``rel_tile``, ``padauk_rel``, ``rel_tile_1600`` and
``padauk_rel_1600``. Each block configuration names its own grade's tile
run, since both tile runs read the same GDS.

One layout serves both grades. The flow closes it against the 1.6 GHz
constraints from synthesis on, and every path's cut at 1.6 GHz exceeds its
budget's relief, so the 1.5 GHz timing follows from it. Against release 1.0
the layout differs in these ways:

- Both levels are synthesized and repaired at 625 ps, with 15 ps of setup
  margin in repair (5 ps in the tile and 10 ps in the block before). That
  alone closed the tile (+11.6 ps at SS by sign-off, on ``tok_credit``'s
  375 ps band budget; +28.6 ps register to register) and brought the
  block's north inputs from -27.5 ps to -0.9 ps.
- Every port's buffer and net are held from the buffer's insertion on, and
  the north and south inputs' buffers are BUFx4f: the timing-driven
  placement had taken out the buffers of up to 27 ports, and a buffer put
  back at the pin then drove the north band's wire (-51 ps).
- The tile's output buffers are BUFx4f at their pins, and the block's
  north, south and reset inputs' buffers stand at their pins: a small
  buffer placed by its driver left the block's repair four buffers behind a
  tile output (-2.7 ps flat at 1.6 GHz), and a buffer placed by its loads
  left port wire that the views lump into the pin (12.8 ps off on
  ``rst_cfg_n``).
- The flow times the south inputs 10 ps inside their budget and the north
  inputs 4 ps earlier at both edges, since its two-corner timer read these
  paths that much apart from the sign-off.
- The ECO stage steps oversized delay cells on late paths down in size
  (an HB4 on a north input had cost 78 ps at SS where hold at FF had 21 ps
  to spare), pads what hold repair leaves on the path's own branch rather
  than at the register's D pin, and ends with a hold step judged by
  single-corner sessions as the sign-off's, which adds a delay cell, takes
  another size of the end register or makes SLVT cells LVT.
- ``scan_en`` is held by case analysis in both modes, so repair builds
  its tree by fan-out alone. The ECO stage splits each of its nets whose
  slew reads over 200 ps by place (halves of the loads behind a BUFx4f at
  the load nearest each half's middle, down to 16 loads within 80 um), and
  its last step routes anew any net whose slew reads over 240 ps at SS and
  whose route runs half again as long as its pins' box: the sign-off reads
  slews on long wires up to a third over the flow's extraction.
- After setup recovery the ECO stage swaps inputs of a gate with
  interchangeable inputs on the hold paths that the flow's timer still
  reads under 0.5 ps at FF, where setup at SS keeps 3 ps. The flow's timer
  read the path from ``prb_out_ready`` to ``u_north.out_used[1]`` 2.8 ps
  under the sign-off; its OR4 input A changed places with D.
- The hold step puts a delay cell on the path from ``prb_out_ready`` to
  ``u_north.out_used[1]``, at an input that the port's setup path does not
  pass, where the single-corner readings leave that pin the setup for it.
  On release 1.1's block the Liberty view's writer read one OAI22's arc on
  that path 4.4 ps faster than the timer, and while the path was the
  port's worst hold path the view's hold arc at ``prb_out_ready`` stood
  3.0 to 4.8 ps off the routed block (run record *The block's view and one
  OAI22 arc*); the cell, 9 ps at FF, moved the port's worst hold path off
  it. On release 1.4's block no pin of the path has that setup, and the
  view reads the port within 3 ps of the routed block without the cell
  (``make liberty-check``).
- After the last slews the ECO stage gives the LVT cells on setup paths
  under 12 ps at SS (the flow's timer) their SLVT twins, which have the
  same outline and pins, where every hold path through the cell keeps
  5 ps at FF. A register whose path then still reads under 12 ps with no
  cell left for a twin takes its clock from a later leaf of its own tree
  within 30 um, where its input and output keep 5 ps of hold at FF:
  ``u_north.out_rd[0]``, whose path from ``prb_out_ready`` shares every
  gate with its hold path, moved from ``clknet_leaf_1_north_feed`` to
  ``clknet_leaf_5_north_feed``, and ``u_north.out_rd[7]`` from leaf 9 to
  leaf 10. The budgets count from the register nearest the mean clock
  arrival at each corner, which such a move may change; the sign-off's
  reading of the north inputs differs by up to 4 ps between the base
  block and the metal change's for that reason (run record *Release 1.4:
  setup at 1.6 GHz on the north inputs*).
- Last, a cell on a hold path that the flow's timer reads under 1.5 ps at
  FF takes a slower variant of its own outline where every path through
  it keeps 12 ps of setup at SS: an SLVT cell its LVT twin, a gate a
  weaker drive whose every pin shape holds the present one's, so that no
  wire is routed again (a router pass moves clock trunks, and with them
  the registers that the budgets count from). On release 1.4's block the
  OAI21 before ``u_north.out_used[1]`` is an OAI21xp33, and the flow's
  timer reads the worst hold at FF at +0.37 ps on the base block and
  +0.23 ps on the metal change's (run record *Release 1.4: hold at FF by
  the flow's timer on both block layouts*).

The north inputs set the grade's limit. Their registers sit on the north
band's own clock feed, whose cells and wire scale differently with the
corner from the main tree, and the 5% derates on about 370 ps of insertion
delay take some 40 ps of the 265 ps that the block has for these paths.
On release 1.4's final layout (run release-11, commit ``40ba6ab``) the
whole sign-offs read, at SS and FF:

.. list-table:: Sign-off slack of both grades on one layout (release-11)
   :header-rows: 1

   * - configuration
     - setup at SS
     - hold at FF
   * - ``rel_tile``
     - +39.4 ps
     - +3.4 ps
   * - ``rel_tile_1600``
     - +22.7 ps
     - +3.4 ps
   * - ``padauk_rel``
     - +40.0 ps
     - +1.8 ps (``prb_in_data[82]`` to ``u_north.in_store[178]``)
   * - ``padauk_rel_1600``
     - +12.0 ps (``prb_in_data[20]`` to ``u_north.in_store[20]``)
     - +1.8 ps
   * - ``padauk_rel_eco``
     - +35.9 ps
     - +2.1 ps (a scan path into ``u_link_1.tok_data[22]``)
   * - ``padauk_rel_eco_1600``
     - +8.0 ps (``prb_in_data[20]`` to ``u_north.in_store[20]``)
     - +2.1 ps

The grade's plan aimed at +10 ps of setup by the sign-off at both levels;
the metal change's block misses that aim, with every check passing, and
the aim stands in the pending list. The two block layouts read the same
north input paths 4 ps apart at SS, since their port budgets count from
different registers. The run records *1.6 GHz grade: closing one layout
at 625 ps* (release 1.1), *Release 1.4: the misses of run release-8* and
*Release 1.4: setup at 1.6 GHz on the north inputs* and *Release 1.4: hold
at FF by the flow's timer on both block layouts* give the way there.

Protocol models
---------------

Two Murphi models under ``model/`` check the protocol at the smallest size at
which requests collide (``make model``, outside CI).

The pipeline model runs the tile cycle by cycle: a ring of two entries, two
sets of two ways, one command a beat, two register stages between compare and
booking, a replay record of two sets, bounded acknowledgement and replay
delays and a slice that obeys the integration rules. It checks that a booked
match names the release that holds its slot, that no acknowledgement meets a
zero count, that no replay beat overflows, and that the head completes within
one pass plus the acknowledgement and replay bounds. It leaves out the command
output stages (a set comes round only once in 1,024 beats, so a slice cannot
tell them apart from booking), scope, and epochs beyond two values.

The message model runs two tiles, four releases in three groups, the group
table, one fabric credit, one probe and one core reset. It checks that a
message arrives only where it is expected (a second token from one tile for
one release, a credit with no flush in flight, a release completing ahead of
an older one of its group), that a probe never leaves ahead of a flush of its
group, and that nothing deadlocks. For metal revision 02 it also runs the
strict probe order: ``STRICT`` is read at the probe's lookup, may change by a
write or a configuration reset at any time, and each probe is held to the
per-probe rule of section "Strict probe order", with the liveness property
that every probe taken leaves while the fabric returns its credits. It does
not count cycles, so the switch count of 5 cycles is the bench's to check.

The pipeline model passes in about a minute, and the message model's runs
take about nine minutes (7.2 million states with one probe, 75 million with
two). Each rule of the first plan
that the design review replaced is a constant in a model, and with it set the
model fails:

.. list-table::
   :header-rows: 1

   * - first plan's rule
     - the model finds
     - bench run of the case
   * - every live entry matches (D1)
     - the head is not complete within one pass plus the bounds
     - ``rel_tile_tb`` ``virus``, ``padauk_rel_tb`` ``virus``
   * - a replay beat is matched afresh (D2)
     - an acknowledgement meets a zero count
     - ``rel_tile_tb`` ``replay``
   * - pass end taken at compare, slot reused at once (D3)
     - a match is booked to the slot another release now holds
     - ``rel_tile_tb`` ``full_ring``
   * - a shared table allocated on a first token (D4)
     - deadlock
     - ``padauk_rel_tb`` ``rotated``
   * - the core reset leaves the fabric's credits in flight (D5)
     - a credit with no flush in flight
     - ``padauk_rel_tb`` ``core_reset``
   * - ``STRICT`` judged by the time of its change, by a write or a
       configuration reset (E1)
     - a strict probe leaves ahead of a flush of another group
     - ``padauk_rel_order_tb`` ``e1``, ``cfg_reset``
   * - a strict lookup of the probe's group only
     - a strict probe leaves ahead of a flush of another group
     - ``padauk_rel_order_tb`` ``strict``
   * - a strict lookup of the next sequence number
     - deadlock
     - ``padauk_rel_order_tb`` ``strict`` (a probe with nothing in flight
       leaves within ten cycles)

Writing the models settled these points: the pass is counted in regular beats
and ends with the set before its first; replayed ways stay untouched in the
slice until their replay beat; a regular beat of a set waits until the set's
replay beat has been presented; and after a core reset the unfinished releases
are issued again to every slice.

Verification
------------

The reference model (``tb/rel_ref_pkg.sv``) follows this specification at the
level of the ports: it predicts every beat's commands and replay mask, keeps
each entry's pass and count, and names the entry whose token is due. Both
benches use it as their scoreboard. ``rel_tile_tb`` runs one tile with a slice
model; ``padauk_rel_tb`` runs the block with eight slice models, a fabric end
that checks flushes and returns credits, a probe source and sink that check
order, and a register-port master. Each bench prints
``FIGURE sweep_latency_min_cycles`` and ``FIGURE sweep_latency_max_cycles``; the
virus runs also print ``FIGURE virus_commands_per_cycle`` and
``FIGURE virus_tokens_per_cycle`` and fail when no token (tile) or flush (block)
leaves. The runs and what each covers are listed in the design review table
(``doc/design_review.rst``).

Power-virus run
~~~~~~~~~~~~~~~

The virus run is the worst case for power and IR drop, and its activity is
what both levels' sign-offs take for power. Every slice sweeps at full rate,
every line of every regular beat is dirty, and the lines' scope and epoch
flip between two values from way to way and from beat to beat, so that
every line matches every live entry while the fields toggle at every write.
Replay beats, acknowledgements and fabric credits come as soon as the rules
allow, and new releases keep every tile's table busy.

At the tile, ``rel_tile_tb`` runs it for 240 rounds of 40 cycles with
acknowledgements two to six cycles after their commands, and fails when no
token leaves. At the block, the sign-off bench (``padauk_rel_sys_tb``, the
independent bench) drives all eight tiles so for 14,000 measured cycles,
with acknowledgements one cycle after their commands, a probe in 5% of the
cycles, release epochs from 0x800 upward and scopes 2 and 3 in turn. It
reads the tokens from the ``TOKENS`` register and fails when no flush
leaves or fewer than 32 commands a cycle come out. Each run prints its
commands and tokens per cycle and the sweep latency.

.. list-table:: Virus run figures (power at TT from the sign-off runs
   signoff-tile-7 and signoff-block-9 of release 1.0)
   :header-rows: 1

   * - level
     - commands a cycle
     - tokens a cycle
     - beat to command
     - power
   * - tile
     - 4
     - 0.0187
     - 7 cycles
     - 13.24 mW
   * - block with eight tiles
     - 32
     - 0.165
     - 7 cycles
     - 120.8 mW
