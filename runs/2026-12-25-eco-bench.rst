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
``STRICT`` = 1 or 0, or may follow either, by the switch rule, where the
setting's effective cycle is 4 ``clk_core`` cycles after the write's response
or after the ``clk_cfg`` edge that first samples ``rst_cfg_n`` low. Under 0
it must also leave by the bound of the interface specification (ten cycles
after it was taken or after its own group's credit, or nine after the probe
ahead of it). Runs ``eco-bench-1``, ``eco-function-1`` and
``eco-function-2`` are from commit ``16a719b``, run ``eco-hand-1`` from
``5983584``, which has the same benches and RTL.

Results
-------

``make eco-bench`` (run ``eco-bench-1``, 71 s) ran every test on the changed
RTL in the simulator, then the new bench on the base RTL::

    40 passed, 1 failed on the changed RTL
    FAIL  padauk_rel_order_tb cfg_boundary_4: BENCH FAIL cycle 1190: probe 0 of group 7 taken in cycle 1098 left in cycle 1190 under STRICT = 0, after cycle 1110, as if it waited for another group
    planted: the base RTL fails registers: BENCH FAIL cycle 36: ID (000) reads 50524c01, expected 50524c02
    planted: the base RTL fails strict: BENCH FAIL cycle 1161: probe 8 of group 7 taken in cycle 1151 left in cycle 1161 under STRICT = 1, before the credit of the flush of group 40 sent in cycle 1155

.. list-table::
   :header-rows: 1

   * - bench
     - runs
     - changed RTL
     - base RTL
   * - ``padauk_rel_sys_tb`` (patched)
     - 12
     - 12 pass
     - not run
   * - ``padauk_rel_tb`` (patched)
     - 12
     - 12 pass
     - not run
   * - ``padauk_rel_corner_tb`` (patched copy, no change)
     - 6
     - 6 pass
     - not run
   * - ``rel_reset_check_tb``
     - 1
     - pass
     - not run
   * - ``padauk_rel_order_tb``
     - 10
     - 9 pass, ``cfg_boundary_4`` fails
     - 10 fail

Unpatched, the block bench's ``registers`` run failed on the changed RTL
with four errors (``ID`` twice, the read and the write of 0x02C) in a run by
hand, as the design review's finding E8 said it would.

What the order runs showed:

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
   * - ``switch_on``
     - response in cycle *B*: probe at *B* + 3 followed 1 (either allowed),
       at *B* + 4 and *B* + 20 followed 1 (required)
   * - ``switch_off``
     - probe at *B* + 3 followed 0 (either), at *B* + 4 and *B* + 20
       followed 0 (required)
   * - ``e1``
     - finding E1 in its own cycles: probe of group 9 taken in 1000, flush
       of group 5 in 1005, response of the write of 0 in 1010; the probe left
       in 1484, before group 5's credit in 1700, so it followed 0, which the
       rule allows
   * - ``cfg_reset``
     - 18 probes taken with the band's buffer full; the two in the north
       buffers followed 0; ``FLUSHES`` and the flush sequence numbers ran on
       through the reset, and a credit during it retired its flush
   * - ``cfg_boundary``, ``cfg_boundary_4``
     - edge *R* sampling ``rst_cfg_n`` low: probes at *R* + 3 and *R* + 4
       followed 1, at *R* + 5 and *R* + 6 followed 0
   * - ``reset_ports``
     - after ``rst_core_n`` alone ``PROBE_ORDER`` read 1 in the first
       ``clk_cfg`` cycle and a probe still waited as under 1; after
       ``rst_cfg_n`` alone and after both, the first access was presented
       from the first cycle and taken in cycle 5, reading 0

The configuration reset's boundary
----------------------------------

A probe taken 4 cycles after the edge that first samples ``rst_cfg_n`` low
still waits as under ``STRICT`` = 1, so ``cfg_boundary_4`` fails. The cause,
seen at the ports: the register block enters its reset four ``clk_cfg``
cycles (eight ``clk_core`` cycles) after that edge, and the band looks a
probe up four cycles after it was taken, so the probe taken at *R* + 4 is
looked up in the cycle in which ``STRICT`` is cleared and still reads 1. The
design meets the rule from *R* + 5 with no margin. The write case has at
least one cycle to spare, since probes at *B* + 3 already follow the new
setting. Either the specification states 5 or more for the reset case, or
the RTL changes; the test stays in as the listed miss until then.

Mutants
-------

The sign-off's draw on the changed RTL (run ``eco-function-1``, 588 s) used
a copy of the configuration in the build folder without ``cfg_boundary_4``,
since the draw needs every run passing with no mutant on::

    PASS  mutants      2 of 2 items passed, 588 s
            pass all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
            pass control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

The same copy of the 1.6 GHz configuration (run ``eco-function-3``, 538 s,
commit ``afacde4``, whose bench differs only in a comment) gave the same 30
of 30 and 20 of 20. No mutant survived. The draw is that of release 1.1 (mutants 4, 10, 17,
90, 93 and 109 again caught by the corner bench), and none of its 50
mutants lies on a line of the change. The committed configuration (run
``eco-function-2``, 311 s) stops at the listed miss::

    ERROR mutants      0 of 1 items passed, 307 s
            error run: with no mutant on, run test=cfg_boundary_4 of padauk_rel_order_tb does not pass on the RTL as Yosys reads it

Since the draw leaves the change alone, ``make eco-hand-mutants`` (run
``eco-hand-1``, about half a minute) applies 21 mutants by hand to the change's own lines
(``eco/hand_mutants.txt``) and runs the order bench on each. All 21 were
caught, the register ones by ``registers``, the strict lookup ones by
``strict``:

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

The 1.6 GHz configuration as committed was not run (it stops at the
listed miss as the 1.5 GHz one does), nor coverage or the gate-level runs of
either configuration. The check that a strict probe with no flush queued or
in flight leaves within ten cycles reads the interface specification's "a
probe that waits for nothing"; a design that waited for the next flush
would meet the stated rule and still fail it. ``e1`` times the flush of
group 5 with a credit 8 cycles ahead, the loop that the block showed from a
credit to the next waiting flush on ``fab_flush``. The pending list and the
design review table were not changed.
