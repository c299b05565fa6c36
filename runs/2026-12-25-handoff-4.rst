Hand-off runs handoff-4 and handoff-4-eco (commit 1c3f297)
==========================================================

The integration notes gave release 1.1's figures (run ``handoff-3`` on the
layout of ``1a1e97f``). These runs read them again on release 1.2's two
block layouts, both built from ``1c3f297``: the base block with spare
cells (metal revision 01, run ``handoff-4``, with the tile) and the same
layout with the strict probe order change on its spare cells (metal
revision 02, run ``handoff-4-eco``).

The hand-off views were written by ``make handoff`` and
``make handoff BLOCK_LAYOUT=padauk_rel_eco`` in the release build of
``1c3f297``; both manifests name that commit with a clean tree. The views
and the layouts' folders were copied into a build folder of these runs,
every file was checked against its manifest's SHA-256, and the flow's
targets were marked up to date there (``make -t``), so that nothing was
rebuilt. On 4 threads:

.. code-block:: text

   make liberty-check                            # 49 s
   make liberty-check BLOCK_LAYOUT=padauk_rel_eco  # 27 s
   make scan-check                               # 6 s
   make scan-check BLOCK_LAYOUT=padauk_rel_eco     # 7 s
   make flat                                     # 82 s
   make flat BLOCK_LAYOUT=padauk_rel_eco           # 81 s
   make power                                    # 6 min 15 s

Method
------

Each figure was read as ``handoff-3`` read it. The port timing table is the
Liberty check's ``slacks`` summary (the netlist's copy of the hand-off
constraints with the specification's drivers). The offsets of the
Liberty's copy are its driven per-port slacks less the netlist copy's, port
by port. The insertion delays are the first entries of the rise tables of
``min_clock_tree_path`` and ``max_clock_tree_path`` in each view. The
``scan_en`` arrivals come from one timer session a corner and layout: the
hand-off netlists of both levels linked flat with their SPEF (the tile's
for each of the eight instances), both clocks at 5.0 ns and propagated,
derates of 0.95 and 1.05, ``BUFx2_ASAP7_75t_R`` driving ``scan_en`` with
an input delay of 0 on ``clk_core`` and no case analysis; the range runs
from the earliest early arrival to the latest late arrival at the ``SE``
pins. Run first on release 1.1's hand-off files of the layout of
``1a1e97f`` (those of run ``release-2``), the insertion delays, the
offsets and the ``scan_en`` arrivals gave ``handoff-3``'s figures to the
last digit, and that run's Liberty check summary gave its port timing
table.

Report lines
------------

.. code-block:: text

   planted: MISS rel_tile slow bare: rel_req_valid rise: setup differs by -5.00 ps
   liberty check: 121504 arcs compared, 832 untimed on both sides, 0 over 3 ps or timed on one side only
   planted: MISS padauk_rel slow bare: axi_awvalid rise: setup differs by -5.00 ps
   liberty check: 107840 arcs compared, 800 untimed on both sides, 0 over 3 ps or timed on one side only
   flat 5_eco 1600_func slow: worst setup slack 2.7 ps, worst hold slack 15.5 ps
   flat 5_eco 1600_func fast: worst setup slack 118.6 ps, worst hold slack 5.9 ps
   flat padauk_rel_eco final 1600_func slow: worst setup slack 1.0 ps, worst hold slack 13.9 ps
   flat padauk_rel_eco final 1600_func fast: worst setup slack 120.6 ps, worst hold slack 7.9 ps
   SCAN SHIFT PASS: all 4 chains shift      (1,375 flops each, inverted)
   SCAN SHIFT PASS: all 16 chains shift     (both block layouts, the same counts)
   power traffic at TT: tile 13.38 mW, top own 14.53 mW, block 121.55 mW
   power virus at TT: tile 13.66 mW, top own 13.64 mW, block 122.89 mW

Every check passed, and each failed once on its planted defect as it
must (``make power`` has none). Both
layouts' block arcs agree with their views within 0.83 ps, and the rise
hold arc of ``prb_out_ready`` within 0.54 ps, with the hold step's delay
cell in place on both.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (handoff-3)
     - base block (handoff-4)
     - metal change (handoff-4-eco)
   * - north setup at SS, 1.6 GHz (netlist copy)
     - 6.2 ps
     - 2.7 ps
     - 1.0 ps
   * - south setup at SS, 1.6 GHz
     - 39.1 ps
     - 33.6 ps
     - 4.6 ps
   * - west setup at SS, 1.6 GHz
     - 22.5 ps
     - 32.7 ps
     - 31.0 ps
   * - worst port hold at FF (north)
     - 3.2 ps
     - 5.9 ps
     - 7.9 ps
   * - flat timing, 1.6 GHz setup at SS, hold at FF
     - 2.3 ps, 3.2 ps
     - 2.7 ps, 5.9 ps
     - 1.0 ps, 7.9 ps
   * - Liberty check, block undriven and driven
     - fails on ``prb_out_ready`` (4.84 ps)
     - 0.78 ps, 0.82 ps
     - 0.80 ps, 0.83 ps
   * - ``clk_core`` insertion at SS (view)
     - 328.6 to 413.1 ps
     - 328.3 to 414.4 ps
     - the same
   * - ``clk_cfg`` insertion at SS (view)
     - 374.6 to 406.3 ps
     - 349.6 to 372.0 ps
     - 350.0 to 373.1 ps
   * - clock pin capacitance at SS
     - 5.82 fF, 1.75 fF
     - 2.29 fF, 1.46 fF
     - the same
   * - tile ``clk_core`` insertion at SS
     - 152.5 to 180.9 ps
     - 160.0 to 192.1 ps
     - (the base's tile)
   * - scan chains, tile and block
     - 1,372; 3,389 to 4,118 and 99
     - 1,375; 3,395 to 4,127 and 111
     - the same
   * - ``scan_en``, latest own and tile flop at SS
     - 2.12 ns, 2.10 ns
     - 1.66 ns, 2.05 ns
     - 1.66 ns, 2.05 ns
   * - block power, virus and traffic at TT
     - 123.11 mW, 121.78 mW (power-3)
     - 122.89 mW, 121.55 mW
     - not run

The metal change's south setup falls by 29.0 ps at both grades: its worst
path runs from ``axi_araddr[8]`` through the read multiplexer and one of
the change's spare gates (an AO21) to ``u_regs.axi_rdata[1]``, the 4.6 ps
that run ``eco-spares-6`` read through the change. The change also moved
each clock's mean arrival by 0.1 to 0.4 ps, so the netlist copy of its
hand-off constraints names other reference registers (at SS
``u_probes.g_entry[15].data_q[39]`` and ``u_cfg_sync.stage[2]``, where the
base's are ``u_probes.g_entry[7].data_q[38]`` and
``u_regs.tile_clear[15]``). Every other interface of the change therefore
reads 0.2 to 4.4 ps apart from the base. The north inputs' 1.0 ps at
1.6 GHz is the base's 2.7 ps path (``prb_in_data[72]`` to
``u_north.in_store[168]``, the same data arrival of 932.2 ps) against the
other reference.

Release 1.2's ``clk_cfg`` tree reads 25 to 34 ps shorter at SS than
release 1.1's, and both clock pins' capacitance fell. The cause was not
looked into.

Not run
-------

No whole sign-off was run. The notes' sign-off figures (the clocks' mean
arrival with the port driver, the shift mode's slack, the virus power and
the IR drop) stay those of release 1.1's runs, and the release 1.1 clock
means for ``clk_cfg`` now stand above the view's latest register. The
sign-off's reading of the north paths was not compared with the netlist
copy's on release 1.2. ``make power`` was not run on the metal change's
block (the target counts the base's netlist). The equivalence, floorplan,
reset, SLVT and bump checks were not repeated in these runs. ``scan_en``
was read at SS and FF only, as before.
