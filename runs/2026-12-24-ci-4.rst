CI run ci-4 (commit 71c1cb5)
============================

A clean clone of 71c1cb5 with the shared folder beside it, ``CI=true HOME=
bash .ci/run``, 8 threads, 22 min 19 s:

.. code-block:: text

   pass  tile flow
   pass  tile routed clean, timing met
   pass  block flow
   FAIL  block routed clean, timing met (see build/padauk_rel/logs/5_eco.log)
   pass  check-floorplan
   pass  reset-check
   pass  scan-check
   pass  vt-check
   pass  bump-check
   open  flat_timing: ...
   pass  block equivalence
   pass  tile_signoff
   pass  block_signoff
   ci: 11 passed, 1 failed

   tile:  SIGNOFF PASS rel_tile: 27 passed
   block: SIGNOFF OPEN padauk_rel (not signed off): 28 passed; open: ir, electrical
   flat 5_eco func slow: worst setup slack -0.6 ps, worst hold slack 5.5 ps
   flat 5_eco func fast: worst setup slack 135.8 ps, worst hold slack -1.2 ps

The clone rebuilt the layout of the commit exactly: the block's sign-off
gave the same figures as ``signoff-block-3`` (VSS drop 2.1653%), and its
record check passed against runs/signoff.csv. The one failure was the CI's
reading of the ECO stage's own report, which timed the fast corner straight
after extraction and read hold -2.8 ps where a fresh session, and the
sign-off (+1.4 ps), read it met; the stage now reads its SPEF back before it
reports (next commit).

CI run ci-5 (commit 632664b)
----------------------------

The same on 632664b, 18 min 53 s: ``ci: 12 passed, 0 failed``, with flat
timing open (setup -0.6 ps SS, hold -1.2 ps FF); the ECO stage's report
reads setup 0.0 ps and hold +4.5 ps; tile ``SIGNOFF PASS``, block
``SIGNOFF OPEN`` on its two pending items (ir, electrical).
