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

Sign-off figures from release-4
-------------------------------

The integration notes' sign-off figures were then taken from run
``release-4`` (``make signoff`` of ``32be3c9``), read from the
``report.json`` of each of its six configurations: the clocks check's mean
arrivals, the slack check's worst items of the shift mode and of the
functional mode at SS and FF, the power check's totals and each tile's
share, and the IR check's two drop items. The current a rail and a bump
were worked out from the power at 0.70 V over 22 bumps, and the 1.25 times
sums from the drop items, as ``make ir-sum`` does. Both agree with that
run's ``ir-sum`` logs (175.4 and 186.5 mA a rail, 1.725% and 1.790% at
1.5 GHz, 1.835% and 1.903% at 1.6 GHz). Nothing was run for this.

Release-4's tile and base block are the layouts of ``handoff-4``, and its
hand-off constraints carry the same mean arrivals in their headers. Its
metal change's block is not the layout of ``handoff-4-eco``. It is the
later layout of ``74fef0a`` (run ``eco-layout-7``), which adds a spare
buffer on ``w_data[0]`` and reroutes 161 nets where the earlier one
rerouted 158, made after ``signoff-eco-1600-1`` failed the slew and load
limits on the earlier one. The sign-off figures of the change therefore
belong to another layout than the rest of the notes' figures of the change.

.. code-block:: text

   padauk_rel      port_skew/func/SS/clk_cfg | 0.0096616 ns (at most 0.06667), u_regs.axi_rdata[10]$_DFFE_PP_/CLK at 0.3812, mean 0.3715; 0 of 73 port registers over
   padauk_rel_eco  port_skew/func/SS/clk_cfg | 0.009641 ns (at most 0.06667), u_regs.axi_rdata[10]$_DFFE_PP_/CLK at 0.3846, mean 0.375; 0 of 73 port registers over
   padauk_rel      setup/func/SS | 0.047188 ns (at least 0), prb_in_valid to u_north.in_used[1]$_DFFE_PP_/D
   padauk_rel      hold/func/FF | 0.007502 ns (at least 0), prb_in_data[86] to u_north.in_store[182]$_DFFE_PP_/D
   padauk_rel_1600 setup/shift/SS | 3.7872 ns (at least 0), axi_araddr[8] to u_regs.axi_rdata[4]$_DFFE_PP_/D
   padauk_rel_1600 drop/VDD | 1.2489 % (at most 2), 8.74 mV at clkbuf_leaf_8_north_feed (55.458, 574.83)
   padauk_rel_1600 drop/VSS | 1.2881 % (at most 2), 9.02 mV at u_tile_0 (62.829, 34.56)
   padauk_rel_eco  nets_rerouted | 161 (at most 161)

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (signoff-block-10, signoff-block-1600-1)
     - base block (release-4)
     - metal change (release-4)
   * - mean ``clk_core`` and ``clk_cfg`` arrival at SS
     - 400.9 ps, 404.3 ps
     - 388.3 ps, 371.5 ps
     - 388.6 ps, 375.0 ps
   * - shift mode setup at SS, 1.5 and 1.6 GHz
     - 3.75 ns, 3.79 ns
     - 3.75 ns, 3.79 ns
     - 3.72 ns, 3.76 ns
   * - hold at FF (both modes)
     - 5.8 ps
     - 7.5 ps
     - 5.5 ps
   * - virus power of the block, 1.5 and 1.6 GHz
     - 122.94 mW, 130.73 mW
     - 122.75 mW, 130.53 mW
     - 122.76 mW, 130.53 mW
   * - both levels' drop at 1.25 times, VDD and VSS, 1.6 GHz
     - 1.75%, 1.90%
     - 1.84%, 1.90%
     - the same

The sign-off's worst setup and hold paths of the base block are north
inputs, 2.8 ps and 1.6 ps above the netlist copy's worst north paths of
``handoff-4``, so that copy errs on the safe side on this layout, where it
was 0.7 ps optimistic on release 1.1's.

The sign-off reads the change's ``clk_cfg`` mean 2.2 to 3.5 ps later than
the base's, and release-4's own hand-off headers of the change show a
like shift (372.9 ps against 369.6 ps at SS), where ``handoff-4-eco`` had
0.1 to 0.4 ps. The cause was not looked into. The reports give each
check's worst path only, so the sign-off's slack on the netlist copy's own
worst north paths is unknown. The change's later layout was not read by
the hand-off checks (Liberty check, port timing, ``scan_en``, views), and
the notes still give those figures from ``handoff-4-eco``.

The metal change's final layout (handoff-5-eco)
-----------------------------------------------

Run ``handoff-5-eco`` read the change's hand-off figures again on the
layout that release-4 signed off, the final layout of ``74fef0a`` with
161 rerouted nets. The hand-off views, the layout folders of the tile, the
base block and the change, and the change's RTL were copied from release-4's
build of ``32be3c9`` into a build folder of this run. Both manifests name
that commit with a clean tree, and all 68 files of each matched their
SHA-256. The layout's netlist in the hand-off is the change's
``final.v`` byte for byte. The flow's targets were marked up to date
(``make -t``), so that nothing was rebuilt, and on 4 threads:

.. code-block:: text

   make liberty-check BLOCK_LAYOUT=padauk_rel_eco  # 26 s
   make flat BLOCK_LAYOUT=padauk_rel_eco           # 58 s
   make scan-check BLOCK_LAYOUT=padauk_rel_eco     # 5 s

Each figure was read by the method above. The ``scan_en`` sessions were
written again for this run, and read the hand-off files of the base block
from the same build as well. They gave handoff-4's earliest arrivals and
the tiles' latest at SS, but the base's latest own flop 40 ps earlier
(1.62 ns at SS, 0.97 ns at FF) and the tiles' latest at FF 40 ps earlier
(1.21 ns). The cause of that difference was not found, so only the
change's difference from the base, read in the same sessions, was taken
into the notes. The worst paths were named in a timer session on the
hand-off netlist with the netlist's copy of the constraints.

.. code-block:: text

   planted: MISS padauk_rel slow bare: axi_awvalid rise: setup differs by -5.00 ps
   liberty check: 107840 arcs compared, 800 untimed on both sides, 0 over 3 ps or timed on one side only
   flat padauk_rel_eco final 1600_func slow: worst setup slack 0.9 ps, worst hold slack 13.8 ps
   flat padauk_rel_eco final 1600_func fast: worst setup slack 118.8 ps, worst hold slack 6.0 ps
   flat padauk_rel_eco final 1600_shift slow: worst setup slack 3753.2 ps, worst hold slack 13.8 ps
   SCAN SHIFT PASS: all 16 chains shift
   planted defect: ERROR: ... SCAN SHIFT: chain 15 does not shift (scan_out follows its scan_in at no delay up to 4744 cycles)
   south, 1600_func slow: axi_araddr[8] to u_regs.axi_rdata[1], slack 3.17 ps (base: to u_regs.axi_rdata[4], 33.61 ps)
   north, 1600_func slow: prb_in_data[72] to u_north.in_store[168], slack 0.94 ps (base 2.66 ps)
   north hold, func fast: prb_in_valid to u_north.in_wr, slack 6.00 ps (base 5.89 ps)

Every check passed, and each failed once on its planted defect. The flat
check, the Liberty check's summaries and its slack tables read the same
as release-4's own runs of these targets on this layout, to the last
digit.

.. list-table::
   :header-rows: 1

   * - figure
     - base block (handoff-4)
     - first layout (handoff-4-eco)
     - final layout (handoff-5-eco)
   * - south setup at SS, 1.6 GHz
     - 33.6 ps
     - 4.6 ps
     - 3.2 ps
   * - north setup at SS, 1.6 GHz (netlist copy)
     - 2.7 ps
     - 1.0 ps
     - 0.9 ps
   * - worst port hold at FF (north)
     - 5.9 ps
     - 7.9 ps
     - 6.0 ps
   * - flat timing, 1.6 GHz setup at SS, hold at FF
     - 2.7 ps, 5.9 ps
     - 1.0 ps, 7.9 ps
     - 0.9 ps, 6.0 ps
   * - flat shift mode setup at SS, 1.5 and 1.6 GHz
     - 3.75 ns, 3.78 ns
     - 3.72 ns, 3.75 ns
     - 3.72 ns, 3.75 ns
   * - Liberty check, block undriven and driven
     - 0.78 ps, 0.82 ps
     - 0.80 ps, 0.83 ps
     - 0.80 ps, 0.83 ps
   * - ``clk_cfg`` insertion at SS (view)
     - 349.6 to 372.0 ps
     - 350.0 to 373.1 ps
     - 353.1 to 375.4 ps
   * - clock means in the hand-off constraints, later than the base's
     - (reference)
     - 0.1 to 0.4 ps
     - 0.2 to 0.3 ps (``clk_core``), 1.9 to 3.3 ps (``clk_cfg``)
   * - Liberty copy against the netlist copy, inputs
     - 14.3 to 28.9 ps
     - 14.2 to 30.3 ps
     - 14.4 to 30.3 ps
   * - ``scan_en`` against the base
     - (reference)
     - within 1.2 ps
     - within 0.5 ps

The final layout's view reads ``clk_cfg`` 1.8 to 3.4 ps later than the
base's, where the first layout's read 0.1 to 1.1 ps, and its hand-off
constraints count from a ``clk_cfg`` mean 3.3 ps later at SS. This is
the shift that release-4's sign-off reads (2.2 to 3.5 ps), so the view and
the sign-off agree on it. The netlist copy's reference registers are
``u_probes.g_entry[15].data_q[29]`` and ``u_regs.w_data[14]``, where the
base's are ``u_probes.g_entry[7].data_q[38]`` and
``u_regs.tile_clear[15]``. Every other interface therefore reads 0.1 to
1.8 ps apart from the base.

Release-4's sign-off reads this layout's worst hold at FF on
``prb_in_data[86]`` to ``u_north.in_store[182]`` at 5.5 ps, where the
netlist copy's worst north hold is 6.0 ps. On this layout the copy is
therefore at least 0.5 ps optimistic in hold at the north inputs, where
it was 1.6 ps pessimistic on the base. The copy's own slack on that exact
path was not read.

Not run in ``handoff-5-eco``: ``make power`` (its target counts the base's
netlist), the equivalence, floorplan, reset, SLVT and bump checks, and
``scan_en`` at TT. The cause of the ``clk_cfg`` shift and of the
``scan_en`` sessions' 40 ps difference from handoff-4 were not looked into.
