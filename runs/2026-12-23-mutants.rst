Mutants at both levels
======================

The sign-off command draws 30 mutants over all modules and 20 more in
control logic, and the benches must catch 26 and 14.

Tile: the first draw left four survivors: an entry valid after reset, a
count lane booked to another entry, a replay beat matched on a recorded way
with no record, and the idle flag stuck high. Each got a test (longer traffic
over every slot, a sweep of dirty lines of every epoch with no release live,
lines newer than every entry beside replayed ways, a replay beat of another
set while slot 25's record is live, the idle flag checked while entries are
live). The next draw had no survivor.

Block: the first draw caught 22 of 30. The block bench ran the tiles with
less variety than the tile bench, read the error registers once, before any
token, and never checked that waiting probes left. Three rounds of better
tests followed (see the design review, F5). In CI run ``ci-1`` the benches
caught 27 of 30 (one of them by a hang) and 18 of 20 in control logic.
Survivors of that draw:

.. list-table::
   :header-rows: 1

   * - mutant
     - why no run sees it
   * - ``u_tile_5`` replay match ignores the record's mask for one way and
     entry
     - shows only in a replay beat of a set other than the recorded one,
       with that way recorded to that entry
   * - ``u_tile_5`` oldest-match select, one constant bit
     - needs that entry of tile 5 to be the oldest match through the
       wrapped half of the select
   * - ``u_status.token_count`` bit 14 stuck at 0
     - needs 16,384 tokens; no short run reaches it
   * - ``u_tile_3`` record entry 7 written every cycle (control)
     - not reached with seven records pending in tile 3 at once
   * - one group's newest sequence number never written (control)
     - needs a probe of that one group while its flush is in flight
