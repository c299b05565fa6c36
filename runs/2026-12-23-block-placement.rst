First placements of the block
=============================

The block was placed with the tiles' placed views (LEF and slow Liberty) and
ideal clocks. Six runs in a row missed, each for one cause, and the fix of
each went into the next run. The table of runs has the figures.

North ports (``placed-0``, commit ``4beecf8``): the worst path, -250 ps, ran
from ``prb_out_ready`` to the probe counter in the band, 290 um south::

    The worst path runs from prb_out_ready to u_status.probe_count[22]/D,
    with slack -250.078.

The plan puts registers and skid buffers for ``fab_*`` and ``prb_*`` in the
north band; the RTL had left them in the band. ``rel_north_if`` now holds
them, and probes move between it and the band on credits.

Group table (``placed-1``, ``placed-1b``, ``placed-1e``): the slot read missed
by 61 ps and, after a decode stage, the 64-way read of 140-bit slots by
154 ps: the select of each slot fanned out across the band through twelve
buffers. The places now keep only their valid bit and tile mask (36 bits a
slot), which the ordering rules allow. The update, broadcast to all 64 slots
in the cycle it was computed, then missed by 208 ps and got a write stage.

Regions (``placed-1c``, ``placed-1d``): only registers keep their module names
after synthesis, so the north region first held registers alone; placement
kept every other cell out of the region, and the gates feeding the north
registers sat 60 um away (-272 ps from ``prb_in_valid``). The region script
now traces the gates that feed each region's registers and adds them.

Long enables (``placed-2b``): the band's probe input register had an enable
driven from the north interface, 96 loads 290 um away (-385 ps). Long
transfers now land in a plain register first.

.. list-table::
   :header-rows: 1

   * - run
     - worst setup slack (ps)
     - cause
   * - placed-0
     - -250.1
     - north ports registered in the band
   * - placed-1
     - -74.2
     - scan outputs in functional mode; slot read -61
   * - placed-1b
     - -153.9
     - slot read of 140-bit places
   * - placed-1c
     - -272.3
     - north region without its gates
   * - placed-1e
     - -208.2
     - slot update broadcast
   * - placed-2b
     - -385.3
     - probe enable across the block
   * - placed-3
     - 0.0
     - 

At ``placed-2`` the flat timing of the placed levels, every tile's own netlist
and estimated parasitics in place of its view, gave +15.9 ps setup at SS and
-13.0 ps hold at FF with ideal clocks; hold waits for the clock trees. The
tile-to-band paths are within those figures.
