Block mutants: a directed bench for the six survivors
====================================================

Release 1.0's block draw (run ``release-1``) left six of its 50 mutants alive
under the design's own bench and the first extra bench: 26 of 30 caught over
all modules (86.7%) and 17 of 20 in control logic (85.0%). The benches of
1.0 are locked, so each survivor got its test in a new bench of the block,
``tb/padauk_rel_corner_tb.sv``, run as a third ``[[extra_bench]]`` of both
block configurations. The bench drives all eight slices in step, so one
reference tile of the model package predicts every tile's commands; it
checks the fabric flushes, credits and probes itself and reads the
registers through the system bench's AXI agent. It was written against the
specification by an author who had no part in the RTL.

Each test was first seen failing on its mutant, applied by hand in a
scratch copy of the RTL outside the repository, and passing on the RTL.

.. list-table::
   :header-rows: 1

   * - mutant
     - test
     - first failing line on the mutant
   * - 4, ``rel_match_array.sv``: ``rec_hit_valid & rec_mask[l]`` stuck at 1
       (``u_tile_5``)
     - ``replay_wrong_set``
     - ``tile 5: commands 0001 replay 00000000, expected 0000``
   * - 10, ``rel_oldest_select.sv``: a constant bit of ``lowest`` inverted
       (``u_tile_5``)
     - ``wrapped_ring``
     - ``tile 5: command slot 0 is 3e201be077, expected 6e42fae077``
   * - 17, ``rel_status.sv``: ``token_count[14]`` stuck at 0
     - ``token_count``
     - ``TOKENS reads 000001a0, expected 000041a0``
   * - 90, ``rel_replay_record.sv``: ``do_push`` stuck at 1 in set 7's gate
       enable (``u_tile_3``)
     - ``replay_full``
     - ``tile 3: commands 0000 replay 00000000, expected 1111``
   * - 93, ``rel_probe_buffer.sv``: ``behind != 0`` stuck at 0
     - ``probe_wait``, ``group_probes``
     - ``probe of group 24 taken in cycle 1273, its flush's credit in cycle
       1273, left in cycle 1284, expected 1283``
   * - 109, ``rel_flush_queue.sv``: ``push_group == g`` stuck at 0
     - ``group_probes``
     - ``probe of group 51 ... left in cycle 3538 before the credit of the
       flush sent in cycle 3527``

The tests:

- ``replay_wrong_set``: way 7 of a replayed set is attributed to slot 8, and
  the slice then sends a replay beat of another set, and later one with
  nothing recorded, with way 7 dirty. The specification has such beats issue
  nothing and raise the replay error. Note that this beat is one the
  integration notes forbid: in legal use every replay beat meets the
  record's head and a way outside the mask carries slot 0, so no legal
  sequence tells mutant 4 apart. The test checks the specified response to
  the forbidden beat.
- ``wrapped_ring``: the ring wraps with its head at slot 24, so every line
  matches only slots below the head and the oldest-match logic takes the
  lowest match.
- ``token_count``: 2,100 releases per slice at full rate (16,800 tokens);
  ``TOKENS`` must equal eight times ``FLUSHES`` and never fall. It needs
  about 44,000 cycles and takes 9 to 11 s of the sign-off's run time.
- ``replay_full``: a slice fills the replay record to its 12 sets at each of
  the 12 write positions and holds it full before replaying.
- ``probe_wait``: a probe leaves ten cycles after the later of its
  acceptance and its flush's credit (interface specification, probe
  ordering).
- ``group_probes``: 260 releases cover every group and all 256 sequence
  numbers; each flush meets a lone probe of its group while its credit is
  held for 30 cycles.

Results
-------

``signoff run signoff/padauk_rel.toml --only design,bench,mutants`` on the
RTL of release 1.0 with the new bench (run ``mutants-2``)::

    PASS  mutants      2 of 2 items passed, 308 s
    all: 30 of 30 caught (bar 26); control: 20 of 20 caught (bar 14)

The design's own bench alone still catches 26 of 30 and 17 of 20, and the
extra benches do not count at a release. The tile's draw was run again
(``--only bench,mutants``): 30 of 30 and 20 of 20, two more proved equal and
replaced. Coverage and the gate-level runs were not part of this run; they
run in every whole sign-off.
