Release 1.2 benches on the changed RTL
======================================

The change of release 1.2 (``PROBE_ORDER`` at 0x02C, strict probe order) was
run against two sets of benches on the RTL that ``make eco-rtl`` builds from
the patch in ``eco/``. The first set is the three block benches of release
1.1 and the four-state reset check. In their patched copies
(``eco/tb.patch``) only the checks of ``ID`` and of 0x02C differ. The second
is a new directed bench, ``eco/tb/padauk_rel_order_tb.sv``. It reuses the
block bench's package, slice agents, fabric end and register master, drives
and checks the probe ports itself, and judges every probe as it leaves
against every flush's send and credit cycles. A probe must follow
``STRICT`` = 1 or 0, or may follow either, by the switch rule of the
specification's section "Strict probe order". Under 0 it must also leave by
the bound of the interface specification (ten cycles after it was taken or
after its own group's credit, or nine after the probe ahead of it).

Two rounds were run. The first (runs ``eco-bench-1``, ``eco-function-1`` to
``eco-function-3`` and ``eco-hand-1``, commits ``16a719b`` to ``afacde4``)
held the bench to a switch rule of 4 cycles, the count first stated. The
second (runs ``eco-bench-2``, ``eco-hand-2``, ``eco-function-4`` and
``eco-function-5``, commit ``51351b4``) holds it to 5 cycles, the count the
specification now states.
The RTL is the same in both.

The switch rule was one cycle short
-----------------------------------

The first stated rule let every probe taken 4 or more ``clk_core`` cycles
after the first cycle of a ``PROBE_ORDER`` write's response, or after the
cycle that ends with the ``clk_cfg`` edge first sampling ``rst_cfg_n`` low,
follow the new setting. In the first round the run ``cfg_boundary_4``
failed on the design::

    FAIL  padauk_rel_order_tb cfg_boundary_4: BENCH FAIL cycle 1190: probe 0 of group 7 taken in cycle 1098 left in cycle 1190 under STRICT = 0, after cycle 1110, as if it waited for another group

The cause, seen at the ports: the register block enters its reset four
``clk_cfg`` cycles (eight ``clk_core`` cycles) after that edge, and the band
looks a probe up four cycles after it was taken. The probe taken at *R* + 4
(*R* the cycle ending with the edge) is therefore looked up in the cycle in
which ``STRICT`` is cleared and still reads 1. The design meets the rule
from *R* + 5 with no margin. The write has at least one cycle to spare. The
specification now states 5 cycles for both events, and the RTL was left as
it is.

The bench now holds the rule at 5 (``switch_cycles``, set by the plusarg
``+switch_cycles``). The boundary runs sit on the rule's edge and were
renamed for what they test:

.. list-table::
   :header-rows: 1

   * - first round
     - second round
     - probes
   * - ``switch_on``, ``switch_off``
     - ``write_boundary_on``, ``write_boundary_off``
     - *B* + 4 (either), *B* + 5 and *B* + 20 (new setting), one taken
       before the write (either)
   * - ``cfg_boundary``, ``cfg_boundary_4``
     - ``cfg_boundary``
     - *R* + 3 and *R* + 4 (either), *R* + 5 and *R* + 6 (0)

*B* is the first cycle of the write's response. The planted run of the rule
is ``cfg_boundary`` with ``+switch_cycles=4``: the probe at *R* + 4 must then
follow 0 and the design fails it. ``make eco-bench`` runs it after the base
RTL's runs and fails unless that run fails with exactly this one error.

Results
-------

``make eco-bench`` (run ``eco-bench-2``, 38 s) ran every test on the changed
RTL, then the order bench on the base RTL, then the planted run::

    40 passed, 0 failed on the changed RTL
    planted: the base RTL fails registers: BENCH FAIL cycle 36: ID (000) reads 50524c01, expected 50524c02
    planted: the base RTL fails strict: BENCH FAIL cycle 1161: probe 8 of group 7 taken in cycle 1151 left in cycle 1161 under STRICT = 1, before the credit of the flush of group 40 sent in cycle 1155
    planted: the base RTL fails write_boundary_on: BENCH FAIL cycle 1386: probe 1 of group 7 taken in cycle 1376 left in cycle 1386 under STRICT = 1, before the credit of the flush of group 51 sent in cycle 1359
    planted: cfg_boundary with the rule at 4 cycles fails: BENCH FAIL cycle 1450: probe 1 of group 7 taken in cycle 1358 left in cycle 1450 under STRICT = 0, after cycle 1370, as if it waited for another group

.. list-table::
   :header-rows: 1

   * - bench
     - runs
     - ``eco-bench-1`` (rule of 4)
     - ``eco-bench-2`` (rule of 5)
   * - ``padauk_rel_sys_tb`` (patched)
     - 12
     - 12 pass
     - 12 pass
   * - ``padauk_rel_tb`` (patched)
     - 12
     - 12 pass
     - 12 pass
   * - ``padauk_rel_corner_tb`` (patched copy, no change)
     - 6
     - 6 pass
     - 6 pass
   * - ``rel_reset_check_tb``
     - 1
     - pass
     - pass
   * - ``padauk_rel_order_tb``, changed RTL
     - 10, then 9
     - 9 pass, ``cfg_boundary_4`` fails
     - 9 pass
   * - ``padauk_rel_order_tb``, base RTL
     - 10, then 9
     - 10 fail
     - 9 fail
   * - planted rule of 4
     - 1
     - not run
     - fails on the *R* + 4 probe alone

Unpatched, the block bench's ``registers`` run failed on the changed RTL
with four errors (``ID`` twice, the read and the write of 0x02C) in a run by
hand, as the design review's finding E8 said it would.

What the order runs showed in ``eco-bench-2``:

.. list-table::
   :header-rows: 1

   * - run
     - figures
   * - ``strict``
     - 144 probes, 143 held to ``STRICT`` = 1; 102 were held by another
       group's flush, none overtook one
   * - ``loose``
     - 140 probes under 0; 72 left before the credit of another group's
       flush sent by their cycle + 7
   * - ``write_boundary_on``
     - probe at *B* + 4 followed 1 (either allowed), at *B* + 5 and
       *B* + 20 followed 1 (required)
   * - ``write_boundary_off``
     - probe at *B* + 4 followed 0 (either), at *B* + 5 and *B* + 20
       followed 0 (required)
   * - ``e1``
     - finding E1 in its own cycles: probe of group 9 taken in 1000, flush
       of group 5 in 1005, response of the write of 0 in 1010; the probe left
       in 1484, before group 5's credit in 1700, so it followed 0, which the
       rule allows
   * - ``cfg_reset``
     - 18 probes taken with the band's buffer full; the two in the north
       buffers followed 0 (either allowed); ``FLUSHES`` and the flush
       sequence numbers ran on through the reset, and a credit during it
       retired its flush
   * - ``cfg_boundary``
     - probes at *R* + 3 and *R* + 4 followed 1 (either), at *R* + 5 and
       *R* + 6 followed 0 (required)
   * - ``reset_ports``
     - after ``rst_core_n`` alone ``PROBE_ORDER`` read 1 in the first
       ``clk_cfg`` cycle and a probe still waited as under 1; after
       ``rst_cfg_n`` alone and after both, the first access was presented
       from the first cycle and taken in cycle 5, reading 0

The credit loop
---------------

The specification's section "Flush queue and fabric credits" gives the loop
from a credit to the next waiting flush as seven cycles plus the fabric's
own delay. The block takes eight. Cycles are counted as the benches count
them: a signal is in cycle *k* when the clock edge that ends cycle *k*
samples it. In ``e1`` (a flush of group 5 waiting, all four credits out)
the credit and the flush were taken at the ports, and the queue's retire
and send from the flush queue in a copy of the bench that prints them:

.. list-table::
   :header-rows: 1

   * - step
     - cycle of the run
     - from the credit
   * - ``fab_credit`` high
     - 1338
     - *k*
   * - credit registered in the north interface, then out of it
     - 1339, 1340
     - *k* + 1, *k* + 2
   * - credit at the flush queue after the link stage
     - 1341
     - *k* + 3
   * - queue registers it and retires its flush
     - 1342
     - *k* + 4
   * - next flush sent from the queue (its credit count is a register)
     - 1343
     - *k* + 5
   * - ``fab_flush_valid`` with that flush (sequence 4, group 5)
     - 1346
     - *k* + 8

The three later credits of that run (1741 to 1743) retired their flushes in
1745 to 1747, four cycles after each. The specification's sentence counts
the retire in the third cycle after the credit, where the credit only
reaches the queue. It should read that a credit retires its flush in the
queue in the fourth cycle after ``fab_credit``, the next waiting flush is
sent in the cycle after, and it reaches the port three cycles after it is
sent, so that a credit in cycle *k* puts the next waiting flush on
``fab_flush`` in *k* + 8, a loop of eight cycles plus the fabric's own
delay. The bench plans ``e1``'s flush of group 5 with this loop and checks
that it is on the port in the planned cycle.

Mutants
-------

The sign-off's draw on the changed RTL with the committed configuration
(run ``eco-function-4``, commit ``51351b4``, 6 min 35 s) now passes every
order run with no mutant on, where it stopped at the listed miss before::

    PASS  bench        16 of 16 items passed, 83 s
    PASS  mutants      2 of 2 items passed, 393 s
            pass all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
            pass control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

The 1.6 GHz configuration as committed (run ``eco-function-5``, same
commit, 7 min 39 s) gave the same 30 of 30 and 20 of 20, its mutants
taking 457 s.

In the first round the committed configuration stopped at the listed miss
(run ``eco-function-2``, ``ERROR mutants``, ``cfg_boundary_4`` failing with
no mutant on), and copies without that run caught 30 of 30 and 20 of 20 at
both grades (runs ``eco-function-1``, 588 s, and ``eco-function-3``, 538 s).
The draw is that of release 1.1 (mutants 4, 10, 17, 90, 93 and 109 again
caught by the corner bench), and none of its 50 mutants lies on a line of
the change.

Since the draw leaves the change alone, ``make eco-hand-mutants`` (run
``eco-hand-2``, 16 s) applies 21 mutants by hand to the change's own lines
(``eco/hand_mutants.txt``) and runs the order bench on each, now through
every order run with the boundary runs included. All 21 were caught, as in
``eco-hand-1``, the register ones by ``registers``, the strict lookup ones
by ``strict``:

.. list-table::
   :header-rows: 1

   * - lines
     - mutants
     - caught
   * - strict lookup (``lookup_busy``, ``lookup_seq``, the select, the
       wire to the flush queue)
     - 8
     - 8
   * - ``PROBE_ORDER`` write decode, strobe, data bit, ``known``
     - 7
     - 7
   * - reset value, lost reset
     - 2
     - 2
   * - read decode and data
     - 3
     - 3
   * - ``ID``
     - 1
     - 1

Not checked
-----------

Coverage and the gate-level runs of either configuration were not run.
The write's margin is not measured. No probe is placed between *B* - 4 and
*B* + 3, so the claim that a probe taken 4 cycles before the response
already reads the new value rests on the path, not on a run. The check that a strict probe with no flush
queued or in flight leaves within ten cycles reads the interface
specification's "a probe that waits for nothing"; a design that waited for
the next flush would meet the stated rule and still fail it. The credit
loop's retire and send cycles were read inside the block by a copy of the
bench in the build folder, which is not committed. The pending list and the
design review table were not changed.
