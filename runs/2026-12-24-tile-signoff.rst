Tile sign-off: SIGNOFF PASS
===========================

Run ``signoff-tile-1``: the whole sign-off command on the tile, at commit
``3c615d3``, with ``--record``, which wrote the tile's main figures to
``runs/signoff.csv`` (that file is the command's output and is rebuilt by the
same call). The layout was built from a clean ``build/rel_tile`` by
``make tile-route``. Its report ends:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 14 s
   PASS  size         2 of 2 items passed, 22 s
   PASS  structure    6 of 6 items passed, 26 s
   PASS  grid         7 of 7 items passed, 27 s
   PASS  design       14 of 14 items passed, 27 s
   PASS  bench        11 of 11 items passed, 40 s
   PASS  crossings    2 of 2 items passed, 55 s
   PASS  coverage     3 of 3 items passed, 56 s
   PASS  equiv        5 of 5 items passed, 79 s
   PASS  electrical   13 of 13 items passed, 83 s
   PASS  parasitics   3 of 3 items passed, 83 s
   PASS  slack        30 of 30 items passed, 86 s
   PASS  corners      11 of 11 items passed, 86 s
   PASS  rtl          5 of 5 items passed, 105 s
   PASS  lvs          7 of 7 items passed, 131 s
   PASS  routing      6 of 6 items passed, 132 s
   PASS  gatesim      16 of 16 items passed, 189 s
   PASS  power        3 of 3 items passed, 190 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  mutants      2 of 2 items passed, 232 s
   PASS  exceptions   3 of 3 items passed, 238 s
   PASS  constrained  19 of 19 items passed, 238 s
   PASS  clocks       10 of 10 items passed, 238 s
   PASS  sdc          20 of 20 items passed, 238 s
   PASS  ir           2 of 2 items passed, 245 s
   PASS  drc          3 of 3 items passed, 261 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rel_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack at SS
     - +24.5 ps
   * - hold slack at FF
     - +8.9 ps
   * - clock latency, skew, slew
     - 186 ps, 14.9 ps, 31.1 ps
   * - port skew
     - 3.9 ps
   * - static IR drop at virus power
     - 0.318% (limit 0.4%)
   * - power at virus activity
     - 13.5 mW
   * - cells
     - 31,097 synthesized, 35,907 placed with taps, buffers and tree
   * - utilization
     - 69.0% of the core

The gate simulation had failed the hold run on the routed netlist from every
start in the run before (commit ``4dd0ab7``): the bench wrote ``rel_hold`` at
the clock edge with a blocking assignment, a race that the netlist lost. The
bench now drives its inputs just after the edge.
