Padauk-REL interface
====================

This is what the block and its tile show at their ports and registers. Cycle
numbers count rising edges of ``clk_core`` unless a ``clk_cfg`` port is
named; "in cycle *t*" means the value on the port between edge *t* and edge
*t* + 1, sampled at edge *t* + 1. Buses of the block are packed by tile: tile
*k* owns bits ``[k*W +: W]`` of a bus whose tile width is W.

Block ports
-----------

.. list-table::
   :header-rows: 1

   * - edge
     - port
     - dir
     - width
     - function
   * - west
     - ``rel_req_valid``, ``rel_req_ready``
     - in, out
     - 8, 8
     - release request handshake of each slice
   * - west
     - ``rel_req_data``
     - in
     - 256
     - release request, 32 bits a tile
   * - west
     - ``swp_valid``, ``swp_beat``
     - in
     - 8, 1112
     - sweep beat, 139 bits a tile
   * - west, band
     - ``clk_core``, ``clk_cfg``
     - in
     - 1, 1
     - clocks
   * - west, band
     - ``rst_core_n``, ``rst_cfg_n``
     - in
     - 1, 1
     - resets, low active, asynchronous assertion
   * - east
     - ``dgc_valid``, ``dgc_cmd``
     - out
     - 32, 1280
     - four downgrade commands a tile, 40 bits each
   * - east
     - ``dgc_replay``
     - out
     - 64
     - replay mask, 8 bits a tile
   * - east
     - ``wbk_ack_valid``, ``wbk_ack_entry``
     - in
     - 32, 192
     - four writeback acknowledgements a tile, 6 bits each
   * - north
     - ``fab_flush_valid``, ``fab_flush_data``
     - out
     - 1, 64
     - fabric flush, one a cycle at most
   * - north
     - ``fab_credit``
     - in
     - 1
     - one fabric credit a cycle
   * - north
     - ``prb_in_valid``, ``prb_in_ready``, ``prb_in_data``
     - in, out, in
     - 1, 1, 96
     - probes from the other die
   * - north
     - ``prb_out_valid``, ``prb_out_ready``, ``prb_out_data``
     - out, in, out
     - 1, 1, 96
     - ordered probes out
   * - south
     - ``axi_*``
     - 
     - 
     - AXI4-Lite slave on ``clk_cfg``, 12-bit address, 32-bit data
   * - south
     - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 16, 16
     - scan enable and 16 chains

The AXI4-Lite port has ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[11:0]``,
``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``,
``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``, ``axi_arvalid``,
``axi_arready``, ``axi_araddr[11:0]``, ``axi_rvalid``, ``axi_rready``,
``axi_rdata[31:0]`` and ``axi_rresp[1:0]``. There are no protection inputs.

Tile ports
----------

The tile has the block's west and east ports at one tile's width, and on its
band-facing edge:

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk_core``
     - in
     - 1
     - clock
   * - ``rst_sync_n``
     - in
     - 1
     - synchronous reset, low active
   * - ``tok_valid``, ``tok_data``
     - out
     - 1, 32
     - completion token, one a cycle at most
   * - ``tok_credit``
     - in
     - 1
     - one token credit returned a cycle
   * - ``rel_hold``
     - in
     - 1
     - closes the request port
   * - ``stat_live``
     - out
     - 6
     - live entries, counting a request on its way in
   * - ``stat_idle``
     - out
     - 1
     - no live entry, no token pending and both credits home
   * - ``stat_err``
     - out
     - 2
     - one-cycle pulses: bit 0 acknowledgement error, bit 1 replay error
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan enable and four chains

Records
-------

Fields are listed from bit 0 up.

.. list-table::
   :header-rows: 1

   * - record
     - bits
     - fields
   * - release request, token
     - 32
     - [11:0] wavefront, [13:12] scope, [25:14] epoch, [31:26] group
   * - sweep beat
     - 139
     - [9:0] set index, [10] replay flag, then eight lines of 16 bits from
       bit 11, way 0 first; a line is [1:0] state, [3:2] scope, [15:4] epoch
   * - downgrade command
     - 40
     - [9:0] set index, [12:10] way, [18:13] entry, [20:19] scope,
       [32:21] epoch, [38:33] group, [39] zero
   * - acknowledgement
     - 6
     - entry, as the command gave it
   * - fabric flush
     - 64
     - [5:0] group, [17:6] epoch, [19:18] scope, [27:20] tile mask,
       [39:28] wavefront, [47:40] sequence number, [63:48] zero
   * - probe
     - 96
     - [5:0] group, [95:6] carried unchanged

Line states are 0 invalid, 1 clean, 2 dirty and 3 pending. Scopes are 0 to 3,
a larger value being wider. The scope, epoch and group of a command are those
of the release the line was attributed to. The entry of a command is the
release's slot in the tile's ring (0 to 47). After a core reset the first
release that a tile takes gets slot 0 and each later one the next slot,
wrapping from 47 to 0.

Release requests
----------------

A request is taken in a cycle in which ``rel_req_valid`` and ``rel_req_ready``
are both high; ``rel_req_valid`` and the data must then stay until it is taken.
``rel_req_ready`` is a register. It is low on a full ring (48 releases, a
request on its way in counted), during reset and in the two cycles after it, and
from the second cycle after ``rel_hold`` is seen high at the tile. When the
head completes in cycle *c* on a full ring, ``rel_req_ready`` is high in cycle
*c* + 1.

A request taken in cycle *a* takes part in every beat presented in cycle *a* or
later. Its pass starts with the first regular beat among them and takes in
1,024 regular beats.

Sweep beats and commands
------------------------

A beat is presented in a cycle with ``swp_valid`` high; there is no
backpressure. The commands and replay mask of a beat presented in cycle *t*
appear in cycle *t* + 7: ``dgc_valid[k]`` is high for each used command slot,
slots filled from 0 in lane order, and ``dgc_replay`` names the further
matching ways. A beat that matches nothing gives nothing. ``dgc_cmd`` and
``dgc_replay`` are meaningful only with a valid slot (``dgc_replay`` is zero
otherwise).

In a regular beat a line matches when it is dirty, its scope is at most the
release's, (release epoch - line epoch) mod 4096 is below 2048, and the
release is in its pass. Each matching line goes to its oldest matching
release. In a replay beat of the oldest set named in a replay mask, each way
of that mask that is dirty gives a command for its recorded release, whatever
its scope and epoch are by then. Each way of that mask that is not dirty gives
no command and takes one line off what its recorded release is owed, as an
acknowledgement of that release presented three cycles after the replay beat
would.

Acknowledgements and tokens
---------------------------

Each ``wbk_ack_valid[k]`` high in a cycle names a command's entry in
``wbk_ack_entry[6k+5:6k]``. Any of the four may be high, and several may name
one entry. An acknowledgement and new matches for one entry in one cycle are
both applied. An acknowledgement for a free entry, for an entry beyond the
table (48 to 63) or for one with nothing owed raises ``stat_err[0]`` (and the
block's ``TILE_ERROR``) and is dropped.

When the head release has ended its pass and is owed nothing, the tile sends
its 32 request bits on ``tok_data`` with ``tok_valid`` high for one cycle,
provided it holds a token credit. It holds two after reset and gets one back
for each cycle with ``tok_credit`` high.

Fabric flushes and credits
--------------------------

The block sends a flush, one cycle with ``fab_flush_valid`` high, only while it
holds a credit. It holds four after reset; each cycle with ``fab_credit`` high
returns one and retires the oldest flush in flight. A credit and a flush in
one cycle are both applied, and the credit retires an older flush only. A
flush is in flight from the cycle after it was on ``fab_flush`` until a credit
retires it. A credit with no flush in flight is ignored and raises
``CREDIT_OVERFLOW``.

Each release that every tile of the mask in use has completed leaves as one
flush. Flushes of one group leave in release order; between groups the order
is free. The sequence number counts flushes from zero after a core reset.

Probes
------

``prb_in`` and ``prb_out`` are valid/ready handshakes; ``prb_in_ready`` is a
register, and ``prb_out_valid`` and ``prb_out_data`` hold until taken. Probes
leave in the order they arrived and unchanged. A probe taken in cycle *c*
leaves only after a credit has come back for every flush of its group sent on
``fab_flush`` in cycle *c* + 7 or earlier. Whether it waits for a flush of its
group sent later is free. A probe never waits for a flush of another group,
except behind an earlier probe that does.

From metal revision 02, with ``PROBE_ORDER.STRICT`` set, a probe taken in
cycle *c* leaves only after a credit has come back for every flush of any
group sent in cycle *c* + 7 or earlier. A probe taken 5 or more cycles after
the first cycle of the response to a write of ``PROBE_ORDER``, or after the
cycle in which ``rst_cfg_n`` is first sampled low, follows the new setting;
one taken earlier may follow either.

A probe that waits for nothing appears on ``prb_out`` ten cycles after it was
taken. With ``prb_out_ready`` held high, probes leave at up to two every nine
cycles. Probes wait in the band's 16-entry buffer and in the two-entry input
and output buffers of the north interface. With ``prb_out_ready`` low,
``prb_in`` takes 20 probes before ``prb_in_ready`` falls. With
``prb_out_ready`` held high, ``prb_in_ready`` falls with 18 probes inside.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - an acknowledgement and a new match for one entry in one cycle
     - both applied; the count changes by the matches less the
       acknowledgements
   * - a completion and an allocation on a full ring
     - the ring takes no request while full; the completion in cycle *c* opens
       the port for cycle *c* + 1
   * - two tokens of one release (all 32 bits equal) in one cycle
     - merged into one with both tiles' bits
   * - two tokens of one group and epoch but of different releases in one
       cycle
     - one passes, the other follows; each goes to its own release
   * - a token for a group whose four places are all open
     - dropped, ``GROUP_BREACH`` raised; the interface forbids it
   * - a probe arriving in the cycle a flush of its group is sent
     - the probe waits for that flush (sent by cycle *c* + 7)
   * - a credit while the only flush sent is still on its way to the port
     - the credit is ignored and ``CREDIT_OVERFLOW`` raised; the flush stays in
       flight
   * - a probe arriving in the cycle a flush of its group is retired
     - the flush is retired; the probe does not wait for it
   * - a credit and a flush in one cycle
     - both applied; the credit retires the oldest flush already in flight
   * - an AXI write and read of one register in one cycle
     - the read returns the value from before the write
   * - a write of the participation mask while groups are being combined
     - the block closes the request ports, lets every tile of the old mask
       take the releases that another tile of that mask has taken, and
       switches once the tiles, the token path and the group table are
       empty; releases taken before the switch flush under the old mask,
       later ones under the new

Registers
---------

Addresses are byte addresses of 32-bit words; byte strobes apply to writable
bytes. Reads of addresses outside the map return zero with SLVERR, writes
there change nothing and answer SLVERR. Address bits [1:0] are ignored. A
write to a read-only register changes nothing and answers OKAY. Bits that the
table does not list read zero and ignore writes. A write of ``PART_MASK``
changes the register at the ``clk_cfg`` edge that raises ``axi_bvalid``, as a
write of ``PROBE_ORDER`` does.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ``ID``
     - read
     - 0x5052_4C01, 0x5052_4C02 from metal revision 02
     - block identification; [7:0] metal revision
   * - 0x004
     - ``PART_MASK``
     - read, write
     - 0x0000_00FF
     - [7:0] tiles that take part in releases
   * - 0x008
     - ``MASK_STATUS``
     - read
     - 0x0000_00FF
     - [7:0] mask in use, [8] switch waiting (from the write until the new
       mask is in use)
   * - 0x00C
     - ``ERROR``
     - read, write 1 to clear
     - 0
     - [0] ``GROUP_BREACH``, [1] ``TOKEN_OUTSIDE``, [2] ``CREDIT_OVERFLOW``
   * - 0x010
     - ``TILE_ERROR``
     - read, write 1 to clear
     - 0
     - bit 2k acknowledgement error of tile k, bit 2k+1 replay error of tile k
   * - 0x014
     - ``LIVE_LOW``
     - read
     - 0
     - live entries of tiles 0 to 3, one byte each ([5:0] used)
   * - 0x018
     - ``LIVE_HIGH``
     - read
     - 0
     - live entries of tiles 4 to 7
   * - 0x01C
     - ``FLUSHES``
     - read
     - 0
     - flushes sent, modulo 2^32
   * - 0x020
     - ``PROBES``
     - read
     - 0
     - probes sent out, modulo 2^32
   * - 0x024
     - ``TOKENS``
     - read
     - 0
     - tokens received from the tiles, modulo 2^32
   * - 0x028
     - ``CREDITS``
     - read
     - 0x0000_0004
     - [3:0] fabric credits held, [12:8] flushes waiting for a credit
   * - 0x02C
     - ``PROBE_ORDER``
     - read, write (metal revision 02)
     - 0
     - [0] ``STRICT``: a probe waits for the flushes of every group

``ERROR``, ``TILE_ERROR``, the live counts, the counters and ``CREDITS`` are core
registers: they read their reset values while the core is in reset, and a
configuration reset leaves them alone. ``PART_MASK`` and ``PROBE_ORDER`` are
reset by ``rst_cfg_n`` only. In the base design of release 1.2, as in release
1.1, 0x02C lies outside the map and answers SLVERR. ``MASK_STATUS`` [7:0] takes ``PART_MASK`` at a core reset.
