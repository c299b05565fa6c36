CI run ci-1: both levels from a clean clone
===========================================

``.ci/run`` ran on a clone of commit ``4dd0ab7`` with an empty HOME and its own
build folder, and ended ``ci: 13 passed, 0 failed`` after 31 minutes, with two
steps open as the pending list has them.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - lock, design, bench, mutants (tile)
     - pass; bench 11 items, mutants 2 of 2 bars
   * - lock, design, bench, mutants (block)
     - pass; bench 15 items, mutants 2 of 2 bars (27 of 30 caught in the
       run before)
   * - tile to GDS
     - routed with no router violation; 0 ps worst setup, +10.1 ps hold
   * - placements
     - tile 0 ps, block -8.6 ps worst setup with ideal clocks
   * - block clock tree
     - open: -63.3 ps setup, -84.5 ps hold, latency 243 to 540 ps
   * - floorplan and scan check
     - pass, with its four planted defects each failing it
   * - flat timing, placed
     - SS setup -8.6 ps, FF hold -4.9 ps, ideal clocks
   * - early sign-off
     - pass at both levels (lock, placement, exceptions, constrained, sdc)
   * - equivalence
     - block proved (replace mode, scan_en at 0, from reset); tile open:
       undecided after 1,049 s

The block's placement moved from 0 to -8.6 ps once the tile's views came from
the routed tile, whose clock arrives 187 ps after its pin; the tree of the
block has to make that up and does not yet (see signoff/pending).

Later runs
----------

The same CI ran on clean clones of two later commits: ``5d77c6c``
(``ci-2``) and ``c8c8b0a`` (``ci-3``), the last
commit that changed the flow. Both ended ``ci: 13 passed, 0 failed`` in about
31 minutes. In ``ci-3`` the block placed with 0 ps worst slack and its tree
left -44.9 ps setup and +1.6 ps hold, as in ``cts-2``; the two open steps were
the block's tree and the tile's proof.
