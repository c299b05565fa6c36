Release 1.2: the metal change stage
===================================

``make eco-layout`` makes the strict probe order change on the routed base
block without new base layers: it maps the gates of ``eco/probe_order.eco``
onto the base's spare cells, routes only the nets whose pins changed with
every other wire held, and writes ``padauk_rel_eco/`` (``final.def``,
``final.gds``, ``final.v``, ``final.odb``, ``final.spef``). ``make
eco-check`` compares the result with the base and proves and times it. The
spare base was not final during these runs, so the stage ran on the trial
copy of release 1.1 with trial spares (run record *Release 1.2: trial of the
strict probe order change on planned spares*), runs ``eco-layout-1`` to
``-5``, and on the spare base as it stood at 09:50 (``eco-spares-1`` to
``-3``) and at 10:23 (``eco-spares-4``). The figures below are those of ``eco-layout-5`` unless named.

Holding the other wires
-----------------------

A detailed route on the routed block moves neighbours and clock trunks, so
the stage routes in a session of its own. The mapping session destroys the
wires of the changed nets and writes the patched DEF;
``scripts/eco_route_def.py hold`` turns every other net into a special net
whose wires are special wires of the layer's width (each end half a width
long, as the regular wire was, and the patch rectangles as rectangles),
so that the router takes them as fixed shapes; the router session reads
that DEF (a database read straight from the DEF, not from the base's
``.odb``), routes globally and in detail, and writes it back; ``splice``
puts the routed nets' wires into the patched DEF, whose connections it
checks against the routed one. The final session reads the spliced DEF,
writes the database and netlist and extracts.

41,466 nets were held and 129 routed. The first attempt left 7 violations
(end-of-line spacing on M2 at x 21.8 um, y 268.0 um) around one AO22 spare
beside the probe lookup whose pins sit between held wires, the second one
violation at a channel buffer. The stage leaves such a spare out and maps
again on the next nearest (``exclude.txt``, up to three attempts); the
third attempt routed clean, in 19, 30 and 10 s of detailed route. The
change took 69 spares, two of them OAI21s standing in for NOR2s where the
cluster had none left, and one buffer that the mapping adds on a net whose
load stands over 80 um from its driver (``read_b_n`` to ``axi_rresp[1]``).

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - cells added, removed, resized, moved (``scripts/eco_compare.py``)
     - 0, 0, 0, 0
   * - nets rerouted
     - 129, all of them in the change's list, none outside it
   * - outline and rows, pins, supply wiring
     - unchanged
   * - planted defect: one cell of the copy moved by a site
     - fails (``MISS cells or nets moved: FILLER_0_10``)
   * - equivalence with the patched RTL (``tools/equiv.sh``)
     - EQUIVALENT (9.4 s on ``eco-layout-3``)
   * - planted defect: the change's AO22 before ``axi_rdata[0]`` made an OA22
     - NOT-EQUIVALENT
   * - ``signoff run signoff/padauk_rel_eco_1600.toml --only frozen,equiv``
     - frozen PASS (24 of 24 items; figures ``cells_added`` 0,
       ``cells_removed`` 0, ``cells_resized`` 0, ``cells_moved`` 0,
       ``nets_rerouted`` 129), equiv PASS (6 of 6 against the patched
       synthesis), SIGNOFF PARTIAL

The ``[frozen]`` table keeps ports, pins, pin order, outline, clock tree and
base layers, and compares the wires, vias and fill of M1 to M9 and V1 to V8;
its ``except`` list and the goal of rerouted nets at most are written by
``scripts/eco_frozen.py`` from the stage's net list. Since ``eco-spares-5``
the change (``eco/probe_order.eco``, its repeaters at the spare base's
clusters) and the table are those of the spare base of 10:23: 151 nets,
the ``eco_*`` nets and 82 base nets; there, too, ``signoff run --only
frozen,equiv`` passes (frozen 24 of 24 items, ``nets_rerouted`` 151, equiv
6 of 6). The runs on the trial copy used the change as it stood at their
commits.

Timing of the flow's timer on the extracted layout, one corner and grade a
session, worst slack of the block:

.. list-table::
   :header-rows: 1

   * - grade, corner
     - release 1.1
     - trial copy
     - after the change
     - through the change's cells
   * - 1.6 GHz, setup at SS
     - +2.3 ps
     - +5.3 ps
     - +5.1 ps
     - +11.4 ps (``axi_arvalid`` to ``axi_rdata[1]``)
   * - 1.6 GHz, hold at FF
     - +3.2 ps
     - −8.7 ps
     - −6.8 ps
     - +30.5 ps
   * - 1.5 GHz, setup at SS
     - +35.6 ps
     - +38.6 ps
     - +38.5 ps
     - +57.8 ps
   * - 1.5 GHz, hold at FF
     - +3.2 ps
     - −8.7 ps
     - −6.8 ps
     - +30.5 ps

At 1.6 GHz and SS the change's endpoints kept ``axi_rdata[0]`` at
+66.0 ps (release 1.1: +77.2 ps), ``axi_rdata[1]`` +11.4 ps (+104.1 ps; its
AO21 takes word 0's decode from the west column and the taken read from
the south), ``axi_rresp[1]`` +125.3 ps, ``seq_q`` +44.9 ps (+80.8 ps),
``wait_on`` +20.1 ps (+46.9 ps). In ``eco-layout-3`` the mapping took the
nearest copy of a buffered base signal, which for ``enq_seq`` was often the
last of a buffer chain (``seq_q`` +24.0 ps); a stage of buffering now counts
as 40 um of wire. ``axi_rdata[1]`` read +25.0 and +25.5 ps in
``eco-layout-3`` and ``-4``, whose AO21 stood elsewhere.

The change on the revised spare base
------------------------------------

The block's spare plan was revised for this change and kept general (run
record *Spare cells in the base layers*, section "Revised block plan"):
clusters by the write side, the read data and the read response of
``u_regs``, by the flush queue's counters, by the gates of the probe
lookup, with x1 NAND2 and NOR2, 14 AO22 a band cluster, BUFx4f at the
channel ends and ``clk_cfg`` flops in the band. The change's logic is
unchanged; its repeaters follow the new clusters (``eco/probe_order.eco``
at ``865448e``): the set and keep terms go along the south end band by the
read data pins' cluster and up the channels' west ends, STRICT's inverse
is buffered beside STRICT and goes by the flush counters' cluster and down
the east end of channel 2, and the 0x00B read decode gets a BUFx4f beside
it before the channels' east ends.

On the base of ``755b860`` (run ``eco-spares-6``) the change took 74
spares: 17 BUFx4f, 16 AO22, 14 NOR2x1, 13 NAND2x1, 6 INVx2, 5 AO21,
2 BUFx2 and the lookup cluster's ``clk_cfg`` flop for STRICT. No spare
stood in for another kind. The mapping added four repeaters on the set and
keep legs. The gates stand a median 2.2 um from the logic they join, and
the AO22 and AO21 of ``axi_rdata[0]`` and ``[1]`` 0.6 and 0.5 um; only the
borrow chain's first stage stands 21.7 and 22.9 um away, at
``enq_seq[1]``, which the placer put 20 um from the other counter bits. The
first route left 8 violations around two AO22 of the lookup cluster; with
those left out the second routed clean, 158 nets with 41,691 held.

.. list-table:: ``make eco-check`` on the revised base
   :header-rows: 1

   * - check
     - result
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0; 158 nets rerouted, all listed by the change
   * - planted defect: one cell of the copy moved by a site
     - fails (``MISS cells or nets moved: FILLER_0_10``)
   * - equivalence with the patched RTL
     - EQUIVALENT; the planted OA22 before ``axi_rdata[0]`` NOT-EQUIVALENT
   * - timing at both grades, SS and FF
     - no negative slack; ``eco-check`` passes
   * - ``signoff run signoff/padauk_rel_eco_1600.toml --only frozen,equiv``
     - frozen PASS (24 of 24, ``cells_added``, ``cells_removed``,
       ``cells_resized``, ``cells_moved`` 0, ``nets_rerouted`` 158), equiv
       PASS (6 of 6), SIGNOFF PARTIAL

The ``[frozen]`` tables of both ECO configurations now list these 158 nets
(86 names: ``eco_*`` and 85 base nets), from ``scripts/eco_frozen.py``.

.. list-table:: Sessions of the ECO check's timer, one corner and grade each (ps)
   :header-rows: 1

   * - figure
     - base of 10:23, after the change (``eco-spares-5``)
     - revised base
     - revised base, after the change
   * - 1.6 GHz, worst setup at SS
     - -96.9
     - +2.7
     - +1.0
   * - 1.6 GHz, worst hold at FF
     - +4.7
     - +5.9
     - +7.9
   * - 1.6 GHz, through the change, setup SS / hold FF
     - -96.9 / +13.8
     -
     - +4.6 / +9.6
   * - 1.5 GHz, worst setup at SS
     - -50.5
     - +44.4
     - +42.7
   * - 1.5 GHz, through the change, setup SS
     - -50.5
     -
     - +51.0
   * - ``axi_rdata[0]``, setup at 1.6 GHz SS
     - -96.9
     - +53.1
     - +18.2
   * - ``axi_rdata[1]``
     - -59.7
     - +37.9
     - +4.6
   * - ``seq_q``
     - -36.1
     - +61.0
     - +25.7
   * - ``wait_on``
     - -49.1
     - +78.2
     - +48.0

The worst of the block is the north inputs' (``prb_in_data[72]`` to
``u_north.in_store[168]``), not the change's. Through the change the worst
is ``axi_araddr[8]`` to ``axi_rdata[1]``: the AO21 after the old read mux
adds 29 ps, and the base path already runs through a hold buffer of 40 ps
(``rebuffer10281``) and captures 41 ps before the ``clk_cfg`` reference.

What failed or was not checked
------------------------------

- ``eco-check`` fails on the trial copy: the hold miss at FF at
  ``axi_rdata[7]`` (from ``u_mask.mask[7]``) is the copy's own, whose trial
  flops were hung on routed clock leaves of clk_cfg; the change's own paths
  hold +30.5 ps.
- ``eco-layout-1`` put STRICT beside the write decode; its path to the
  probe lookup, clk_cfg to clk_core over about 350 um, missed by 35.1 ps
  at 1.6 GHz and SS. STRICT now takes the clk_cfg spare flop nearest to
  the lookup.
- With the patched synthesis' stages as hints, the equivalence proof was
  still open after 15 minutes; without hints it took 9.4 s, and
  ``eco-check`` runs it so.
- On the spare base of 09:50 (``eco-spares-1`` to ``-3``, with the
  change's repeaters moved to that base's clusters) the stage routed 160
  nets clean at the first attempt, the comparison passed (0 cells added,
  removed or moved, all rerouted nets listed) and the netlist proved
  equivalent, but setup at 1.6 GHz and SS missed. That base has no cluster
  beside the write-side flops of ``u_regs``: the write decode first spread
  over three end-band clusters 30 to 81 um away, where NOR2xp33 cells
  drove nets of 60 to 80 um at 150 to 470 ps a stage (−292.6 and
  −482.9 ps into STRICT's D); with OAI21 and OAI22 standing in for NOR2 it
  kept to the two nearest end-band clusters, 31 and 69 um away, and STRICT's
  D met with +462.6 ps. It has no clk_cfg spare
  flop in the band, so STRICT stood in the west column 181 um from the
  lookup (``wait_on`` −7.0 ps, then +10.3 ps with the earlier copies of
  ``enq_seq`` and ``in_data_q``). Its borrow chain on NOR2xp33 and
  NAND2xp5 read −96.6 ps at ``seq_q``, +2.4 ps with the earlier copies.
  ``axi_rdata[0]`` and ``[1]`` start there at +38.5 and +23.1 ps (release
  1.1: +77.2 and +104.1 ps), and the AO22 and AO21 after their old D nets
  left them at −44.0 and −59.5 ps in ``eco-spares-3``, the base's worst.
  That base itself read −9.5 ps of setup at SS and −1.0 ps of hold at FF.
- On the spare base of 10:23 (``eco-spares-4``, closed at +9.4 ps of
  setup at SS and +6.0 ps of hold at FF at 1.6 GHz) the stage routed 151
  nets, clean at the second attempt, with no cell added, removed or moved,
  and the netlist proved equivalent; hold stays met (+4.7 ps), but setup
  at SS misses by 96.9 ps at 1.6 GHz and 50.5 ps at 1.5 GHz. The gates
  stand a median 21.9 um from the logic they join: the AO22 of
  ``axi_rdata[0]`` 26.7 um from the register (−96.9 ps, from +63.7 ps),
  the AO21 of ``axi_rdata[1]`` (−59.7 ps, from +62.1 ps), the lookup muxes
  27 um from the lookup, and STRICT on the nearest clk_cfg spare flop, in
  the west column 178.5 um from the lookup (``wait_on`` −49.1 ps,
  ``seq_q`` −36.1 ps). On that base no spare of any kind stands nearer
  than 24.5 um to ``axi_rdata[0]`` or ``[1]`` or 24.8 um to the lookup
  mux outputs, so no other mapping shortens these paths: the change does
  not close there metal-only, at either grade.
- Not run: the whole sign-off of the ECO configurations (DRC, LVS,
  antennas, the sign-off's timing and IR), scan shift through the chains
  with STRICT, the patched benches on the changed netlist, CI with the
  stage.
- On the revised base the change closes with little margin at 1.6 GHz:
  +4.6 ps of setup at SS through the change (``axi_rdata[1]``) and +1.0 ps
  for the block, whose north inputs read +2.7 ps on the base and +1.0 ps
  on the changed layout; that difference was not looked into. Other
  builds of the revised plan gave ``axi_rdata[0]`` -5.9 to +18.2 ps after the
  change. The whole sign-off of the ECO configurations and the benches on
  the changed netlist were not run on it.
