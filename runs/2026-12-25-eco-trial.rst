Release 1.2: trial of the strict probe order change on planned spares
=====================================================================

Before the spare base is frozen, the change was mapped onto spare cells of
the kinds that the plan names, placed into free sites of a copy of release
1.1's routed block, counted by cell type and timed at 1.6 GHz (run
``eco-trial-1``, ``make eco-trial``; the layout runs ``eco-layout-1`` and
``eco-layout-2`` on the same copy). The spare base itself was not built
yet, so the clusters here are this trial's own (``flow/top/eco_trial_spares.tcl``):
they stand where the change needs them, and what they had to hold is the
result for the spare plan.

The change as gates
-------------------

No tool computes the patch. ``eco/probe_order.eco`` writes the change as
69 gates on spare kinds, joined to base nets that ``scripts/eco_anchors.py``
finds by their function: every net of the base netlist is simulated on
2,048 random patterns with registers and ports free, and a base net serves
where its patterns equal those of the wanted term and its cone reads the
fewest free inputs. The first version kept every equal net and took, for
``rst_cfg`` inverted, a net that also read six bits of ``aw_word``; the
proof found it (STRICT came out of reset at 1), and the fewest-inputs rule
was added. The existing decode is reused: ``araddr[11:6] == 0``, word 0,
the taken read, ``aw_word[9:4] == 0``, the write strobe, the reset, both
polarities of ``enq_seq``, and the lookup mux outputs.

- Register port, write side (beside ``u_regs.aw_word``): word 0x00B from the
  ``aw_word`` flops, the write's OKAY (``axi_bresp[1]`` D and not the write
  of 0x00B), and STRICT's set and keep terms.
- Read side: word 0x00B decoded in the south end band beside the existing
  upper-bit decode, where the address arrives; ``axi_rdata[0]``, ``[1]`` and
  ``axi_rresp[1]`` get one AO22 or AO21 after their old D nets.
- STRICT is a clk_cfg scan flop beside the probe lookup; ``enq_seq - 1`` is a
  borrow chain in both polarities with an AO22 as the XOR of each bit, and
  an AO22 as the 2:1 mux of each ``lookup_seq`` bit before its buffer to the
  16 ``seq_q`` entries; ``lookup_busy`` gets STRICT through an AO21.

ASAP7 has no 2-input multiplexer and no 2-input AND or OR among the planned
kinds: an AO22 with both polarities of the select is the mux, and an AO21
with one input tied low is the AND.

Cells by type
-------------

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - used for
   * - AO22x1
     - 16
     - 8 lookup muxes, 7 XOR of the decrement, ``axi_rdata[0]``
   * - NOR2x1
     - 14
     - decodes, borrow chain, set and keep terms
   * - NAND2x1
     - 13
     - decodes, borrow chain
   * - BUFx4f
     - 15
     - repeaters of STRICT's set, keep and read value and of the 0x00B read
       decode, about every 60 um
   * - INVx2
     - 5
     - polarities of STRICT and the decodes
   * - AO21x1
     - 5
     - ``axi_bresp[1]``, ``axi_rdata[1]``, ``axi_rresp[1]``, STRICT's D,
       ``lookup_busy``
   * - SDFHx1 (clk_cfg)
     - 1
     - STRICT
   * - in all
     - 69
     -

By place: beside the flush queue 19 (7 AO22, 6 NAND2, 6 NOR2), beside the
probe lookup 13 (8 AO22, 2 AO21, the clk_cfg flop, an INV and a BUF),
beside the write decode 10, beside ``axi_rdata[0]`` 6, beside
``axi_rresp[1]`` 1, in the south end band 6, and 14 repeaters and NOR2s in
the east ends of the two lower channels and in the band. The gates stand
0.3 to 6.8 um from the logic they join, with ``newest7`` and ``rdata1`` at
11.3 and 11.4 um; the write cluster's four NOR2s were too few, and the set
and keep NOR2s went to the next cluster 55.3 um away, beside their first
repeaters.

Timing at 1.6 GHz
-----------------

Wires estimated from the placement, SS, the 1.6 GHz functional
constraints, the trial copy before and after the mapping (``trial.txt``).
The estimate reads long nets far worse than extraction (the worst
``axi_araddr`` path −78 ps here, +35 ps extracted), so the differences
count, not the values.

.. list-table::
   :header-rows: 1

   * - endpoints
     - before
     - after
   * - ``axi_rdata[0]`` from ``axi_araddr``
     - +4.5 ps
     - −31.8 ps
   * - ``seq_q`` of the 16 entries
     - +76.3 ps
     - +32.2 ps
   * - ``wait_on``
     - +37.0 ps
     - +31.3 ps
   * - ``axi_rresp[1]``
     - +75.9 ps
     - +51.4 ps
   * - ``axi_bresp[1]``
     - +768.2 ps
     - +745.6 ps

The first layout (``eco-layout-1``) had STRICT beside the write decode
and one buffered net of about 350 um up the east column and along the band
to the lookup. That path from clk_cfg to clk_core has one clk_core period
less 65 ps of clock latency, and the extracted layout missed it by 35.1 ps
at SS (STRICT to ``wait_on[7]``, six BUFx4f in the way). STRICT then moved
beside the lookup, where the plan's band clusters hold clk_cfg flops, and
its set and keep terms took the long way, on clk_cfg paths of 1,250 ps.

Routed and extracted (``eco-layout-2``, the metal change stage on this
copy), the change's endpoints at 1.6 GHz:

.. list-table::
   :header-rows: 1

   * - endpoints (setup at SS, hold at FF)
     - release 1.1
     - after the change
   * - ``axi_rdata[0]`` from ``axi_araddr``
     - +77.2 / +37.2 ps
     - +69.1 / +27.2 ps
   * - ``axi_rdata[1]``
     - +104.1 / +36.1 ps
     - +49.0 / +55.0 ps
   * - ``axi_rresp[1]``
     - +156.6 / +26.2 ps
     - +124.6 / +40.2 ps
   * - ``seq_q``
     - +80.8 / +46.0 ps
     - +24.8 / +55.3 ps
   * - ``wait_on``
     - +46.9 / +28.9 ps
     - +22.3 / +28.9 ps
   * - worst of all ``axi_rdata`` D pins
     - +35.0 ps
     - +31.0 ps
   * - paths through the change's cells
     -
     - +49.0 / +27.2 ps

What the spare plan needs
-------------------------

- Beside ``u_flush`` (``enq_seq``): 7 AO22, 6 NAND2, 6 NOR2 used.
- Beside the probe lookup (the ``lookup_seq`` muxes at about x 22 um,
  y 268 um, not beside ``u_probes``' entries): 8 AO22, 2 AO21, 1 INV, 1 BUF
  and a clk_cfg scan flop. 15 AO22 between these two clusters in all.
- ``u_regs`` has no one place: its write-side flops stand in the east port
  column at y 6 to 15 um, ``axi_rdata[0]`` and ``[1]`` at y 191 to 202 um in
  the same column, the read handshake and ``axi_rresp`` in the west column
  at y 7 to 9 um, and the read decode starts in the south end band at x 72
  to 82 um. The write side used 6 NOR2, 3 NAND2, 2 INV, 1 AO21; the read
  data 2 INV-or-NAND, 1 AO22, 1 AO21; ``axi_rresp`` 1 AO21; the south end
  band 3 NAND2, 2 NOR2, 1 INV.
- Repeaters: 3 BUF a channel end on the east side of the two lower channels
  and two places in the band, for three nets of about 250 to 350 um.
- Distance: here the gates on the read data and lookup paths stood 0.3 to
  6.8 um from the logic they join (11.4 um for ``axi_rdata[1]``'s AO21),
  and those paths met at 1.6 GHz. On the spare base of 10:23 the nearest
  spares stand about 25 um from the same points and the change misses by
  up to 96.9 ps (run record *Release 1.2: the metal change stage*).
- No XOR, MUX or flop of clk_core was needed; tie-low cells served the
  AO21s used as AND gates.

Not checked
-----------

The clusters are this trial's, not the spare base's. Adding the trial's
clk_cfg flops to routed clock leaves moved those leaves: the copy itself
has −8.7 ps of hold at FF at ``axi_rdata[7]`` (release 1.1: +3.2 ps),
which the change leaves at −9.1 ps. The trial was not rerun on the spare
base.
