Padauk-REL design review
========================

The plan was reviewed before any design work, and a second set of cases came
from a later reading of the plan. Each fault below was shown with a concrete
case; the plan or the design was changed for each, and each has the test or
run that covers it. Results are from the runs named in runs/.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - Under the virus every line matches every live entry, so all lines go
       to the head, whose count never falls to zero; no token leaves and the
       ring fills.
     - high
     - Only entries in their pass match; a swept entry only counts down.
     - Pipeline model with the old rule: the head misses its bound. Virus runs
       of both benches print ``virus_tokens_per_cycle`` (0.0187 tile, 0.0160
       block) and fail with no token; the tile bench fails when a complete
       head sends no token within 40 cycles.
   * - D2
     - A way that matched nothing in the regular beat, or turned dirty since,
       matches a newer entry in the replay beat and issues uncounted; its
       acknowledgement underflows that entry.
     - high
     - The tile records each replayed way with its entry; only recorded ways
       issue in a replay beat, to their recorded entries; replay in mask
       order, at most four sets outstanding.
     - Pipeline model with the old rule: an acknowledgement meets a zero
       count. ``rel_tile_tb`` ``replay`` (dirty lines newer than every entry
       beside replayed ways) and ``errors`` (a replay beat of another set
       while the record names a live entry); the reference model pairs each
       command with one count.
   * - D3
     - A beat compared while entry E was live is booked after E completed and
       its slot was reused, and counts for the new release.
     - high
     - Pass membership from the beat's set index; the pass end is booked
       with the beat's last match; slot and fields travel with the match.
     - Pipeline model at a ring of two with the old rule: a match is booked
       to a reused slot. ``rel_tile_tb`` ``full_ring`` (ring full, then sweep
       with acknowledgements at 1 to 3 cycles, completions, allocations and
       matches meeting).
   * - D4
     - Slices that receive groups in different orders fill a shared table
       with partial groups; the tokens that would complete them wait behind a
       token that needs a new slot.
     - high
     - The table is indexed by group with Q places a slot; the interface
       bounds a group to Q releases in flight and the block flags a breach.
     - Message model: deadlock with the shared table, none with the group
       table. ``padauk_rel_tb`` ``rotated`` (each slice takes twelve groups
       in its own order).
   * - D5
     - Acknowledgements and credits owed from before a core reset arrive
       after it, underflow a new count, and a late credit retires a new
       flush so that a probe of its group leaves early.
     - high
     - ``rst_core_n`` also resets the slices' downgrade state and the fabric's
       end; credits start at FAB_CREDITS; a credit with none in flight or an
       acknowledgement to a zero count is flagged.
     - Message model with the old rule: a credit with no flush in flight.
       ``padauk_rel_tb`` ``core_reset`` (reset alone with acknowledgements,
       replays, flushes and probes outstanding, then a flush and probes; the
       credit error flag stays clear).
   * - D6
     - With the mask at 0x7F a configuration reset restores 0xFF and every
       open group waits for tile 7; a token from a tile outside the mask
       opens a place that never completes.
     - high
     - The mask in use lives in the core domain and switches only when the
       block is empty (tiles that lag the others first take what the others
       have taken, row R1); a token from outside it is dropped, its credit
       returned and an error flagged.
     - ``padauk_rel_tb`` ``mask_change`` (both ways with releases in the
       tiles; the outside-token flag set and cleared) and ``cfg_reset``
       (configuration reset alone with the mask at 0x7F).
   * - D7
     - At 127 um one rail got two bump columns and the other three; the
       weaker rail's drop at the top alone exceeded its share.
     - high
     - Split of 0.4% tile and 2.0% top at 1x; width and bump phase give both
       rails the same count.
     - The floorplan places 2 x 11 bumps a rail and the floorplan check
       counts them (22 a rail); ``make bump-check`` checks the feed points
       against each rail's 50 um grid. The tile's sign-off passes its share;
       the block's figure stands in the README (F10).
   * - D8
     - The tile budgets left out the clock insertion, which fails hold on
       every tile input at FF and takes setup from tile 0's outputs.
     - high
     - The top's tree counts each tile's insertion delay as its sink delay;
       tile budgets are derived per corner.
     - The tile's views give its insertion delay (about 210 ps at SS) and
       are written without pin drivers, one corner a session; the tile keeps
       30 ps of hold and 40 ps of setup margin at its pins for the block's
       tree. Flat timing of the routed block with the tiles' netlists
       (``make flat``, CI run ``ci-4``): setup -0.6 ps at SS, hold -1.2 ps at FF, open.
   * - D9
     - The first tile outline was too large for 62% utilization.
     - medium
     - The outline is the cell area over 0.62 at 2:1.
     - First placement: 62.0% at the floorplan, 64.4% placed; the floorplan
       check in CI holds it between 60% and 70%.

Second set of cases
-------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The mask changes from 0xFF to 0x0F while a release is still sweeping
       in all tiles and the token path is empty; tiles 0 to 3 complete it
       and it flushes while tiles 4 to 7 still hold dirty lines.
     - high
     - The switch also waits for every tile to be idle, with the request
       ports closed meanwhile but for the lagging tiles' openings of row R1
       (fixed).
     - ``padauk_rel_tb`` ``mask_change``: the bench checks that no release is
       open when the new mask is in use and that each flush carries its
       mask.
   * - S2
     - A dirty line more than 2,047 epochs older than a release counts as
       newer under the modular comparison and is never written back.
     - medium
     - Interface rule: the slice writes back or re-epochs a dirty line before
       it falls 2,047 epochs behind (fixed in the integration notes).
     - The reference model keeps the same comparison; the ``reset`` run sweeps
       lines of every epoch with no release live.
   * - S3
     - Two wavefronts of one group release one epoch; a tile's second token
       finds its bit set, and the second release never completes.
     - high
     - A token's place follows from the order of its tile's tokens, and a
       merge needs all 32 bits equal; no two equal releases may be in flight
       (fixed).
     - ``padauk_rel_tb`` ``traffic`` and ``virus`` issue releases of one group
       back to back; the message model checks that a tile never sends two
       tokens to one place.
   * - S4
     - A core reset catches release R accepted by tiles 0 to 3 and waiting at
       slices 4 to 7; afterwards only tiles 4 to 7 run it and it never
       completes.
     - high
     - Integration rule: the core reset also resets the slices' waiting
       requests, and every unfinished release is issued again to every slice
       (fixed in the integration notes).
     - ``padauk_rel_tb`` ``core_reset`` and ``both_resets`` issue the
       unfinished releases again after the reset and end with every release
       flushed.
   * - S5
     - A replayed line is matched again by a regular beat of another entry's
       pass before its replay beat, and is downgraded twice.
     - high
     - Interface rule: a set named in a replay mask is presented in a
       regular beat only after its replay beat (fixed in the integration
       notes).
     - The slice models of both benches keep the rule; the pipeline model
       holds it as a rule of its slice. The tile does not detect a breach.
   * - S6
     - ``clk_cfg`` reaches its pin 50 ps after ``clk_core``; a path between the
       clocks with 10 ps of hold slack fails in silicon.
     - medium
     - The integration notes bound the pin skew to 10 ps, and the SDC adds it
       to the setup and hold uncertainty between the clocks (fixed).
     - The constraints of both modes; timing of the block in sign-off.

Findings during the design
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The group table read a slot and updated it in one cycle: 96 ps over
       the period in the first synthesis; pipelined, the 64-way read of
       140-bit slots still missed by 154 ps at placement, and the update's
       broadcast to 64 slots by 208 ps.
     - high
     - Slot read, update and write each take a cycle, with two bypasses; a
       place keeps only its valid bit and tile mask, since the order rules
       of the interface identify it.
     - Block placement at 0 ps worst slack; all block runs.
   * - F2
     - The band is 290 um from the north edge; the probe and flush ports
       missed by 250 ps at the first block placement.
     - high
     - Registers and two-entry probe buffers in the north end band, credits
       between them and the band, placed by region.
     - Block placement; ``padauk_rel_tb`` ``probes`` with the probe rule at
       the ports moved to five cycles.
   * - F3
     - The tile's four trial mutants that survived: an entry valid after
       reset, a count lane booked to another entry, a replay beat of another
       set, the idle flag stuck high.
     - medium
     - Better tests: longer traffic, a sweep with no release live, lines that
       match nothing beside replayed ways, a replay of another set while the
       record names slot 25, the idle flag checked while entries are live.
     - ``signoff --only mutants`` on the tile: no survivor.
   * - F4
     - The first routed tile dropped 0.50% (VDD) and 0.56% (VSS) at virus
       power, over its 0.4% share, worst between M5 straps 5.4 um apart.
     - medium
     - M5 straps at 2.7 um; placement density 0.64 so that the denser
       straps leave the router room.
     - ``route-2``: 0.277%, no router violation.
   * - F5
     - The block's mutants: 22 of 30 caught at first; tile faults in one
       tile copy and the block's flags went unseen.
     - medium
     - Every block run reads the error registers at its end and waits for
       its probes; a run fills every ring and acknowledges every slot; more
       traffic; probes aimed at flushes in flight.
     - ``ci-1``: the block's mutants pass, 27 of 30 and 18 of 20 caught;
       the survivors are listed in runs/.
   * - F6
     - The band was sized only for what the channels could not hold
       (21.6 um); placement spread 10,000 of the top's cells into the pin
       stubs beside the tiles, whose only way out was along the stub, and
       global routing overflowed there.
     - high
     - The band holds the whole of the top's area at 60% (54 um); the stubs
       are blocked but for a column of port buffers at the die's edge; the
       channels and end bands keep soft blockages.
     - ``route-b1`` and later: the block routes with 0 violations.
   * - F7
     - The tile's clock pin stood 0.042 um out of its outline, which
       widened the abstract's obstructions over every band pin; the block's
       router reached them only by vias into the tile (1,500 violations).
     - high
     - Every pin inside the outline; the band pins in three windows clear of
       the block's M5 strap columns.
     - ``route-b1``: 0 router violations at the tiles' band edges.
   * - F8
     - The tree builder balanced the block by its own wire estimate: with
       global routes the north band and the channels of tiles 5 to 7 came
       90 to 145 ps late, and built for timing it clocked the north band
       230 ps late; clk_cfg came 270 ps early.
     - high
     - Own chains and trees for the far groups, tuned at the fast corner;
       delay buffers at clk_cfg's pin; hold repaired only on extracted
       routes, in the ECO stage.
     - ``route-b3`` and later: setup and hold met by the flow; the whole
       sign-off's slack check passes in every mode and corner.
   * - F9
     - The block's probe ports drove 96 and 192 register enables, and its
       reset net ran from the band to every register; the probe buffer's
       16-entry read and the pop decision were one path.
     - medium
     - The north interface's handshakes drive pointers and counts alone,
       its output comes from registers, the probe buffer reads in the cycle
       after the pop, and the core reset has a copy a region.
     - ``padauk_rel_tb`` (all runs pass); the reset check.
   * - F10
     - The M8 and M9 straps lay 0.8 um off their bumps, under the other
       rail's pads; with them moved, the first whole sign-off of the block
       dropped 3.1% (VDD) and 3.6% (VSS) of its 2.0% share.
     - high
     - Straps centred under their own rail's bumps; M7 at 5.4 um, M8 at
       12.5 um, M8 and M9 2 um wide.
     - ``make bump-check``; the block's sign-off (IR figure in the README).

Review of the north link stage
------------------------------

The register stage between the band and the north interface changes the
probe and credit paths, so it was reviewed against the requirements and the
specification, on its RTL and documents, while its first layout ran. The
reviewer worked the probe bound,
the three credit loops and a core reset cycle by cycle on the RTL, with a
harness of its own around the flush queue, the probe buffer, the link and
the north interface. The bound (*c* + 7, tight), the credit counts and the
reset held; the faults below were shown, two of them older than the stage.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - N1
     - A stray ``fab_credit`` in the six cycles before a lone flush reaches
       the port retires that flush while it is still inside the block; the
       probe of its group leaves before the real credit, the fabric can hold
       five flushes, and ``CREDIT_OVERFLOW`` is raised 30 cycles late. The
       window was four cycles before the stage.
     - medium
     - The north interface counts the flushes in flight at the port and
       passes only credits that find one; any other pulse goes south as an
       error and retires nothing.
     - ``padauk_rel_tb`` ``north_edges``: a stray credit at every offset
       from seven cycles before a lone flush's port cycle to one after it,
       with a probe of its group waiting; flag, wait and at most four
       flushes in flight checked.
   * - N2
     - The bound was said to be shown tight by the traffic run failing at
       *c* + 8; in 26 seeds that run passed at *c* + 8, so nothing showed
       that 7 and not 8 is the bound.
     - medium
     - A directed case lands flushes of the probe's group on the port at
       exactly *c* + 7 and *c* + 8; the specification derives the bound.
     - ``padauk_rel_tb`` ``north_edges``: the probe waits for the flush at
       *c* + 7 and leaves before the credit of the one at *c* + 8.
   * - N3
     - The specification pointed to a probe rate in the interface that
       was not there.
     - low
     - The interface gives the latency (ten cycles) and the peak rate (two
       every nine cycles), from the reviewer's traces.
     - Reviewer's harness traces; not measured by a bench.
   * - N4
     - The north interface's copy of the core reset still crosses the
       255 um from the band in one cycle.
     - low
     - Kept, so that every copy leaves reset in the same cycle; stated in
       the specification as the one exception.
     - Sign-off slack of the routed block (path into ``u_north.rst_q``).
   * - P1
     - A probe at the head whose flush has retired, held there by
       ``prb_out_ready`` low while 128 more flushes retire, waits again,
       because its wait was judged by an 8-bit distance that wraps; with
       traffic stopped it never leaves.
     - high
     - Each entry's wait is cleared for good in the cycle after its flush
       retires.
     - ``padauk_rel_tb`` ``north_edges``: three probes held behind a low
       ``prb_out_ready`` while 135 flushes retire all leave.
   * - P2
     - ``prb_in_ready`` is still high in the first cycle of a core reset,
       and a probe taken then is cleared with the buffer; the same pattern
       held for ``rel_req_ready`` and the AXI readies.
     - low
     - Each ready is closed one cycle ahead of its logic's reset (from the
       reset register's input); the first cycles after reset in the
       specification's table were corrected to the measured ones.
     - ``padauk_rel_tb`` ``north_edges``: both resets at eight offsets with
       the valids held high; no transfer taken in a reset cycle.

Later findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F11
     - An acknowledgement naming entry 48 to 63 read the release table past
       its end, so the tile's error flag for it was undefined in the RTL
       and the netlist raised it in some states only; the tile's
       equivalence proof could not close.
     - medium
     - Such an acknowledgement raises ``stat_err[0]`` like one for a free
       entry.
     - ``make equiv-tile`` (proof of the routed tile).
   * - F12
     - The tile's input buffers were placed by their loads, up to 66 um
       from their pins, and its timing view counted that wire as pin
       capacitance: 8 ps of setup apart from the routed tile at SS.
     - medium
     - Every input's buffer is now a BUFx4f at its pin, held through
       repair. Tried first with the block's tiles clocked early, the move
       had cost the block's west port paths 16 ps; with the tiles' clock
       pins delayed to the top's mean, the block's west inputs kept their
       setup slack at SS (+24.5 ps before, +31.7 ps after, by the hand-off
       constraints), and every arc agrees within 0.51 ps (handoff-2).
     - ``make liberty-check``.
   * - F13
     - The independent block bench found ``prb_in_ready`` high, and a probe
       leaving, in the first cycle of a core reset, the cycle whose edge
       clears the north interface (``core_reset`` run).
     - medium
     - ``prb_in_ready`` closes one cycle ahead of the reset and
       ``prb_out_valid`` is held low in that cycle.
     - ``padauk_rel_sys_tb`` ``core_reset``, ``padauk_rel_tb``
       ``north_edges``.
   * - F14
     - The same bench found ``prb_in_ready`` rising in cycle 6 and
       ``rel_req_ready`` in cycle 8 after the core reset's pin rose, where
       the specification's table said 5 and 7.
     - low
     - The table was wrong; it gives the measured cycles, which follow from
       the north interface's and the tile's own reset registers.
     - ``padauk_rel_sys_tb`` ``core_reset`` (exact cycles).

Review of the 1.6 GHz grade plan
--------------------------------

The plan for the 1.6 GHz grade was read once more before any change, for
faults in the grade's budgets, corners, the pairing of the sign-off runs
and CI time.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The north budget was scaled with the period (338 ps), though the
       north ports face wire and the die-to-die edge, whose delay does not
       shrink with the clock: an outside path of 338 to 360 ps would pass
       both sign-offs and fail on the die.
     - high
     - The north budget stays at 360 ps at 1.6 GHz, which leaves the block
       265 ps of a north path instead of 307 ps.
     - The grade's block sign-off (``padauk_rel_1600``) with the 360 ps
       budget; the release 1.0 layout read at 625 ps (``read-1600``) put
       ``prb_in_valid`` to ``u_north.prb_in_ready`` at -27.5 ps, the worst
       path of the block.
   * - G2
     - The setup loss was counted for ``clk_core`` ports only; the south
       inputs, the tile's east outputs and every register-to-register path
       lose time too.
     - high
     - The plan counts the loss by path class, and names the tile's east
       outputs and compare-to-select paths in the closure list.
     - ``read-1600`` sorts every failing endpoint of both levels by class
       (``scripts/slack_classes.py``): north in -27.5 ps, south in
       -17.7 ps, the tile's register-to-register paths -12.4 ps, the east
       outputs met (+34.2 ps at the block, +73.3 ps in the tile).
   * - G3
     - Four configurations on one GDS do not pair by themselves: the power
       check simulates at the design description's period, the block could
       take the 1.5 GHz tile run's power and verdict, and the flat timing
       and IR sum read only the 1.5 GHz files.
     - medium
     - A design description per grade, each block configuration naming its
       own grade's tile run (``[[macro]] report``), and the flat timing, IR
       sum and Liberty check at both grades.
     - The whole sign-off of each grade reports that grade's period and
       tile power; ``make flat``, ``make ir-sum`` and
       ``make liberty-check`` run both grades.
   * - G4
     - CI would run about 45 minutes with four whole sign-offs.
     - medium
     - CI runs the flow once, the whole sign-off of the 1.6 GHz
       configurations and the lock, function and early checks of the
       1.5 GHz ones; ``make signoff`` runs all four whole sign-offs.
     - CI's time: ``.ci/run`` on a clean clone of ``17a570f`` (layout of
       ``417bad4``) with an empty home folder, alone on the machine, took
       27 min 19 s and ended ``ci: 20 passed, 0 failed`` (run ``ci-7``).
       ``ci-8``, on ``f5b060f`` (the same layout files), took 19 min 27 s
       with the same result. ``ci-6`` had taken 39 min 30 s beside a block
       sign-off.

Review of the release 1.2 plan
------------------------------

The plan for spare cells and a metal-only change was reviewed against the
requirements and the released design's documents before the work began:
the change's function at mode switches and resets, the spares' budget
against the change, and what a metal-only change may touch. Three serious
and five minor faults were shown, and the plan was fixed for each.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - ``STRICT`` was defined by the time of its change, which a probe cannot
       be held to: with the band's 16 places waiting on a flush of group 3,
       a probe of group 9 taken in cycle 1000 under ``STRICT`` = 1 waits in
       the north buffers, a flush of group 5 is sent in 1005,
       ``PROBE_ORDER`` is written to 0 in 1010, and the probe is looked up
       under 0 and leaves before group 5's credit. A configuration reset
       alone does the same.
     - high
     - The rule is stated per probe: a probe taken 5 or more cycles after
       the write's response, or after ``rst_cfg_n`` is first sampled low,
       follows the new setting, and earlier ones may follow either;
       software sets ``STRICT`` before probes flow.
     - ``padauk_rel_order_tb`` ``e1`` (exactly this sequence; the probe
       leaves in 1484 under 0, allowed), ``cfg_reset``, ``cfg_boundary``
       and ``write_boundary_on``/``_off`` at the rule's edge, and a planted
       run with the count one short that must fail. The message model
       holds each probe to the rule and fails with the time-of-change rule.
       The first stated count (4) was one cycle short for the reset; the
       bench showed it and the specification now gives 5.
   * - E2
     - At 1% of the top's cells, spread every 25 um, the band would get
       about 120 spares against the change's 70, some 100 um away, and the
       read decode lies on the register port's address-to-read-data path.
     - high
     - About 3% of the band's cells in larger clusters beside the control
       units, gates only in channels and end bands, the change tried on the
       planned spares before the base is frozen, and the read decode built
       on the existing one.
     - The trial's record (69 cells by type, the paths at 1.6 GHz). It
       showed the first spare base short of spares beside the register
       block's write side, the read data and the probe lookup, and of a
       ``clk_cfg`` flop in the band; the plan was revised before the base
       was signed off.
   * - E3
     - The router moves neighbours and clock trunks in an ECO route, and
       the ``[frozen]`` list compared cells and sinks, not wires.
     - high
     - The changed nets are routed with every other net held as special
       wiring and spliced in; ``[frozen]`` compares the wiring of M1 to M9
       and V1 to V8 of every net but the change's.
     - The ECO configurations' ``frozen`` check and ``make eco-check``
       (nets rerouted against the change's list, a moved cell planted).
   * - E4
     - Spare flops marked dont_touch stop the clock tree builder.
     - low
     - dont_touch on spare gates at once, on spare flops after the tree.
     - The base flow's clock tree stage of both levels with the spare flops
       as sinks.
   * - E5
     - Flops in the south end band would stretch a clock tree about 250 um
       for nothing.
     - low
     - Gates only there.
     - The floorplan check's count of spares by region and type; its
       planted spare flop in the south end band fails it.
   * - E6
     - Spare flops stitched by location unbalance the chains.
     - low
     - Chains picked by count.
     - The floorplan check's balance figure; ``make scan-check`` shifts
       every chain.
   * - E7
     - CI would pass 30 minutes with an incremental route of the top.
     - low
     - CI runs the ECO stage and the ECO configurations' quick groups if
       the time allows; their whole sign-offs run in ``make signoff``.
     - CI's time: ``ci-9`` (commit ``74fef0a``), with the ECO stage and
       quick groups in, ran 32 min beside a block sign-off and stopped when
       the disk filled; the CI run of commit ``9293a8b``, with the ECO stage
       and quick groups in, passed in 25 min 25 s (1,525 s; its step log was
       not kept, since only a failing run's is); ``ci-10`` (commit
       ``6a95968``, ``.ci/run`` on a clean clone alone on the machine):
       23 passed, 0 failed in 22 min 21 s; ``ci-11`` (commit ``d2b5717``,
       release 1.3, the same way): 23 passed, 0 failed in 23 min 27 s;
       ``release-4`` ran the ECO stage in 3 min.
   * - E8
     - "Behaves exactly as release 1.1" was false for ``ID`` and 0x02C, so
       the frozen bench would fail on the changed design.
     - low
     - The plan names the two register differences; the benches' patch
       changes those checks only.
     - ``eco/tb.patch`` and ``make eco-bench``: the patched 1.1 benches pass
       on the changed RTL (30 of 30 runs).

Review of the release 1.3 plan
------------------------------

The plan for a base whose north interface margin at 1.6 GHz comes from its
clock structure was read against the released design before any base was built. The trials did not
give a better base, so release 1.3 keeps release 1.2's layouts, and the
covering runs below are measurements on release 1.2's block and on the
trial builds.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - N1
     - The common-path credit may not exist for an input, so a longer
       shared trunk may return nothing.
     - high
     - Measure it first on a scratch copy of release 1.2's block in both
       timers and choose the means on that reading.
     - Runs ``n1-flow`` and ``n1-signoff`` (run record *Release 1.3: does
       either timer credit the north inputs' common clock path?*): with
       193 ps of shared clock path both print 0.0 ps of reconvergence
       credit, so the trials used scaling and hold repair instead.
   * - N2
     - Rebuilt tile clock feeds leave the tiles' port budgets wrong.
     - high
     - The tiles' clock pins keep release 1.2's delay buffers.
     - Trials T2 to T9 fixed the delay buffers at release 1.2's (tiles 3, 4
       and 6, one each); the tiles' offsets are in the run record's tables
       (``make clock-offsets``); the tile budgets and the tile layout are
       unchanged in the diff. Release 1.3's layouts are release 1.2's.
   * - N3
     - Useful skew on port registers.
     - low
     - None on port registers; every trial tuned the north end band to the
       band's mean.
     - The sign-off's port-register skew check (``clocks``) in run
       ``release-7``; the trials' north offsets at SS and FF in the run
       record *Release 1.3: north interface clock structure*.
   * - N4
     - The change's paths cannot be judged before the ECO stage, and the
       remap onto a new base is untried.
     - low
     - Map the change onto the new base's spares as a trial before it is
       frozen.
     - Not run in release 1.3, which kept release 1.2's base. Release 1.4's
       new base needed the remap (row R5 below).

Review of release 1.4
---------------------

Release 1.4 repairs two hangs of release 1.3 and moves the supply bumps onto
one array, then lays both levels out again. Each fault below was shown on
release 1.3 by the test or run named, which passes on release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A mask switch starts while a release has been taken by some tiles of
       the mask in use and not the others (a full ring, a configuration
       reset, or a hold between two slices' acceptances): every port stays
       closed, the release keeps its group-table place and the switch waits
       for good.
     - high
     - The band counts each tile's acceptances and, while the switch waits,
       opens a lagging tile of the old mask for one cycle at a time until
       none lags; with equal counts and a place still open, every tile of
       the mask is opened once. ``PART_MASK`` enters a core register first.
     - ``padauk_rel_fix_tb`` ``mask_split`` (``make fix-bench``: write with
       tile 0 full, configuration reset with tile 1 full, a write between
       two acceptances, crossed group orders): on release 1.3 the switch
       never completes; on release 1.4 every case completes within the
       specification's bound. The locked benches pass on release 1.4.
   * - R2
     - The slice writes back a line named in a replay mask before its replay
       beat: the tile had counted the line at the regular beat, gives no
       command for it in the replay beat and never takes it off the count,
       so the release never completes and its ring head blocks the tile.
     - high
     - A recorded way that is no longer dirty in its replay beat takes one
       off its recorded entry's count, booked with that cycle's
       acknowledgements.
     - ``rel_tile_fix_tb`` ``replay_clean``, ``replay_clean_mix`` and
       ``replay_writeback``, and ``padauk_rel_fix_tb`` ``replay_writeback``
       (``make fix-bench``): on release 1.3 the release is never flushed.
       The benches' own reference model takes the same decrement.
   * - R3
     - Each rail had its own 50 um bump grid, VSS 25 um off VDD, so
       neighbouring supply bumps stood 35.4 um apart.
     - high
     - One 50 um array of 3 x 12 sites shared by both rails as a
       checkerboard (18 bumps a rail), and M9 straps of both rails under
       every bump column.
     - ``make bump-check`` (every pair of neighbouring bumps 50.00 um apart,
       every site used; fails on release 1.3's feed points and on a planted
       bump 25 um off its site); the sign-off's ``ir`` check at both grades
       fed from those bumps, and ``make ir-sum``.
   * - R4
     - Laid out again from the repaired RTL, the tile's own pin placement
       moved its command pins and 3,347 of the block's ports with them, and
       the block's east strip beside the band did not route (1,712 router
       violations).
     - high
     - Both levels place every pin where release 1.3 placed it, from
       generated lists; the block's placement keeps its first pass without
       pins, and the port columns beside tiles 3 and 4 take no cell in
       global placement.
     - Runs ``t1`` to ``t2c`` (run record *Release 1.4: laying out the
       repaired RTL*): ``t2c`` routed with 0 violations; ``make
       check-floorplan`` (every pin on its edge and layer) in runs
       ``release-8`` and ``release-9``.
   * - R5
     - On the new base the metal change lacked four of its base terms, took
       the lookup's busy term where part of its loads did not see it (not
       equivalent), and missed 1.6 GHz by up to 96.7 ps on its read path and
       by 24.1 ps on base paths that its wires loaded.
     - high
     - The missing terms come from registers' QN or partial decodes, the
       busy term is taken at its positive root, the read decode forms its
       own taken read, far gates take an anchor through a buffer beside its
       driver, and the base keeps 40 ps more setup at the four registers
       that the change's gates feed.
     - ``make eco-check`` in runs ``release-8`` and ``release-9`` (cells
       added, removed, resized and moved, equivalence with the patched RTL,
       timing through the change at both grades) and the sign-off of
       ``padauk_rel_eco`` and ``padauk_rel_eco_1600`` in run
       ``release-9``.
   * - R6
     - With the new grid the north inputs missed 1.6 GHz by 2.1 to 12.7 ps:
       the north view cell stood on the port's worst setup path, and hold
       cells on the handshake registers' inputs left 18 ps of hold at FF.
     - high
     - The view cell goes only where the single-corner readings leave its
       pin the setup for it; the ECO stage's setup recovery gives back hold cells
       on setup paths under 5 ps where FF keeps 5 ps of hold, or makes them
       SLVT.
     - Builds ``t3`` to ``t7`` in the run record; the sign-off's ``slack``
       of ``padauk_rel_1600`` in runs ``release-8`` and ``release-9``.
       ``make liberty-check`` failed in run ``release-8`` on the rise hold
       arc of ``prb_out_ready`` (3.05 to 6.10 ps pessimistic) and passes
       in run ``release-9`` (every arc of both block layouts within
       1.08 ps).
   * - R7
     - On release 1.4's first layout one net of the ``scan_en`` tree drove
       19 ``SE`` pins over 124 x 171 um from one BUFx4f, which the ECO
       stage's slew step had put halfway along it: 21 pins over the slew
       limit, up to 0.696 ns, in both modes and at both grades.
     - high
     - The ECO stage splits each ``scan_en`` net whose slew reads over
       200 ps by place, halves of its loads behind buffers, down to 16
       loads within 80 um; a last step routes anew a net whose route runs
       half again as long as its pins' box.
     - The sign-off's ``electrical`` of all four block configurations in
       run ``release-9``; builds ``t9`` to ``t14`` (run record *Release
       1.4: the misses of run release-8*).
   * - R8
     - The north interface's registers stood 21 ps before the mean of the
       port registers at SS, the earliest 31.8 ps, over the 31.25 ps that
       the 1.6 GHz grade allows.
     - medium
     - The ECO stage makes the north clock chain's first buffer a BUFx6f
       (4.5 ps later at SS, 0.4 ps at FF).
     - The sign-off's ``clocks`` of ``padauk_rel_1600`` and
       ``padauk_rel_eco_1600`` in run ``release-9``; builds ``t8`` to
       ``t10`` in the run record.
   * - R9
     - The metal change took ``enq_seq`` bits after the base's INVx1 cells
       30 um from the flush counters, on the paths into the merge tree:
       -26.3 ps at 1.6 GHz on base paths (``make eco-check``, ``make flat``
       of the change's block).
     - high
     - Every bit of ``enq_seq`` comes from a spare inverter beside its
       register, on the register's QN.
     - ``make eco-check`` and the sign-off of ``padauk_rel_eco`` and
       ``padauk_rel_eco_1600`` in run ``release-9``.
   * - R10
     - The metal change's floorplan check measured a spare flop's scan wire
       from the cell that drives its scan input; on the routed block that
       was a repair buffer, and the check failed at 69.8 um.
     - low
     - The wire is measured from the flop before it, back through buffers.
     - ``make check-floorplan BLOCK_LAYOUT=padauk_rel_eco`` in run
       ``release-9`` and its planted defects.
   * - R11
     - The flow's timer read the hold path from ``prb_out_ready`` to
       ``u_north.out_used[1]`` at -0.8 ps at FF where the sign-off read
       +2.0 ps, so the flat timing and the metal change's own timing
       failed; no delay cell fitted its 11 ps of setup at SS.
     - medium
     - An ECO step swaps inputs of a gate with interchangeable inputs on
       such paths where setup at SS keeps 3 ps (OR4 A with D: +0.92 ps by
       the flow's timer).
     - ``make flat`` and ``make eco-check`` in run ``release-9``.
   * - R12
     - Run ``release-9`` read +4.6 ps of setup at SS at 1.6 GHz on the base
       block and +4.5 ps on the metal change's, below release 1.3's +5.5
       and +5.2 ps, on the north inputs (``prb_out_ready`` to
       ``u_north.out_rd[0]``, whose path shares every gate with its hold
       path and has no LVT cell left).
     - medium
     - After the last slews the ECO stage gives LVT cells on setup paths
       under 12 ps their SLVT twins where hold at FF keeps 5 ps, and moves
       a register that no twin can mend to a later leaf of its tree
       (``u_north.out_rd[0]``). The move changed the registers that the
       port budgets count from: the base block's hold at FF reads 0.3 ps
       under release-9's, and the flow's timer read the metal change's
       hold below zero (finding R13).
     - The sign-off's ``slack`` and ``clocks`` of all four block
       configurations in run ``release-10`` (base block +12.0 ps, metal
       change's +8.0 ps at 1.6 GHz); builds ``l1`` to ``l4`` (run record
       *Release 1.4: setup at 1.6 GHz on the north inputs*).
   * - R13
     - On run ``release-10``'s metal change layout the flow's timer read
       the hold at FF from ``prb_out_ready`` to ``u_north.out_used[1]`` at
       -0.004 ps, and the flat timing and ``make eco-check`` passed it:
       they compared the slack printed to a tenth of a ps (-0.0) with
       zero.
     - high
     - The flat timing, ``make eco-check`` and CI's routed-tile check
       judge the timer's slacks in s as it holds them, and each is seen
       failing on a hold slack of -4e-18 s. The ECO stage's last step
       gives cells on hold paths under 1.5 ps at FF slower variants of
       their own outline with no wire routed again (the OAI21 before
       ``u_north.out_used[1]`` as OAI21xp33): +0.37 ps on the base block
       and +0.23 ps on the metal change's by the flow's timer, the
       sign-off's figures unchanged.
     - ``make flat`` and ``make eco-check`` on release-10's metal change
       layout (both failed with the corrected checks); builds ``h1`` and
       ``h2`` (run record *Release 1.4: hold at FF by the flow's timer on
       both block layouts*); run ``release-11``.
