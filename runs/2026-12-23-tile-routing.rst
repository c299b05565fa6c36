Tile: clock tree, routing and the first sign-off of its layout
==============================================================

The tile went from placement through its clock tree, routing, fill and GDS,
and the sign-off command ran its logic, timing, layout and deck groups on it
(``signoff run signoff/rel_tile.toml --only logic,timing,layout,decks``).

First run (``route-1``, commit ``4e37ab6``): the router left three violations
on M5 at the clock pin, which sat off the M5 track at 0.072 um, a width the
layer's width table does not allow. On the track and at 0.024 um it routed
clean. The sign-off then failed four checks::

    FAIL  lvs   fail gds/cells: 196 cells differ between the GDS and the database
    FAIL  electrical   fail port_buffers: 43 ports meet logic with no buffer or pad between
    FAIL  ir    fail drop/VDD: 0.49857 % (at most 0.4)
                fail drop/VSS: 0.56057 % (at most 0.4)

The GDS merge had drawn the cells from their LEF abstracts: the reader now
never uses LEF geometry for a cell. Placement now buffers every port. The
drop was worst between M5 straps at (25.6, 43.5) um, where the M2 rails run
2.7 um each way to a strap; the M5 straps moved from a 5.4 um to a 2.7 um
pitch. The denser straps left one short on M2 at a placement density of
0.68, and none at 0.64.

Second run (``route-2``, commit ``3502acf``), figures from its report:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, SS / TT / FF
     - +24.8 / +127.5 / +160.0 ps
   * - hold slack, FF / TT / SS
     - +6.5 / +14.9 / +24.0 ps
   * - clock latency, skew, slew
     - 187 ps, 15.5 ps, 32.2 ps
   * - static IR drop at virus power
     - 0.277% (limit 0.4%)
   * - power at virus activity, TT
     - 13.2 mW
   * - utilization
     - 68.7% of the core after tree, repair and routing
   * - checks
     - 19 passed; lvs, drc and ir pass; electrical fails on the four scan
       outputs, which the stitch connected after the ports were buffered

The stitch now gives each scan output a buffer of its own. Bench, gate
simulation, coverage and mutants were not part of this run.
