Strict probe order in the message model
=======================================

Release 1.2 adds ``PROBE_ORDER.STRICT``. The design reads the setting when a
probe is looked up in the band's buffer, and a probe can wait for a band
place without bound, so a rule tied to the time of a change cannot be kept
(design review, finding E1). The message model had one probe that looked up
its group as it left, with no setting and no sequence numbers, so it could
not show this.

The model now keeps the flush queue's sequence numbers as the design does
(enqueue and retire counts, each group's busy flag and newest flush) and
takes a probe through four steps. When it is taken, the setting it must
follow is fixed: strict if ``STRICT`` is 1 and has not changed in the last
5 cycles (the model does not count the cycles; a change is settled at any
later step). At *c* + 7 the flushes still without a credit become the ones it
must follow. At any later time it is looked up in the band, where the
setting is read and the probe notes either the newest flush of any group
(``enq_seq - 1``) or the newest flush of its group while the group is busy.
It leaves once the retire count has passed that flush. A change of the
setting, by a write or by a configuration reset, releases every probe in
the block to the ``STRICT`` = 0 rule, since following either setting is
allowed and the strict one covers the other. At the exit no flush of the
probe's group may still lack a credit, and for a strict probe no flush of
any group. A liveness property asks that from every state a state with no
probe in the block can be reached. The fabric returns credits whatever the
probe port does.

Run ``model-strict-1`` is ``make model`` on commit ``f1f5089``. Both models
pass, and every planted case fails with its message. A failing run stops
at the first error its threads meet, so its state count differs from run
to run. The model found no case in which the design breaks the per-probe
rule, so no new bench sequence comes from it.

.. list-table::
   :header-rows: 1

   * - run
     - planted rule or fault
     - result
     - states
     - time
   * - ``messages``
     - none
     - no error, liveness proved
     - 7,234,124
     - 62 s
   * - ``messages_two_probes``
     - none, two probes in order, liveness left out
     - no error
     - 75,114,124
     - 191 s
   * - ``messages_e1_write``
     - a probe follows the setting at its take, changed by a write (E1)
     - a strict probe leaves ahead of a flush of another group
     - 1,813,663
     - 4 s
   * - ``messages_e1_reset``
     - the same, changed by a configuration reset, no write
     - a strict probe leaves ahead of a flush of another group
     - 1,218,716
     - 3 s
   * - ``messages_e1_exit``
     - a probe follows the setting at its exit
     - a strict probe leaves ahead of a flush of another group
     - 123,573
     - 0 s
   * - ``messages_group_lookup``
     - the strict lookup takes the probe's group only
     - a strict probe leaves ahead of a flush of another group
     - 290,227
     - 0 s
   * - ``messages_no_wait``
     - the lookup never waits
     - a probe leaves ahead of a flush of its group
     - 49,554
     - 0 s
   * - ``messages_next_seq``
     - the strict lookup takes ``enq_seq`` instead of ``enq_seq - 1``
     - deadlock
     - 2,352,534
     - 4 s
   * - ``messages_hold_credits``
     - the fabric holds a credit while a probe of another group waits
     - liveness property "every probe taken leaves" violated
     - 6,605,376
     - 74 s

The trace of ``messages_e1_write`` is finding E1 in small: ``STRICT`` is 1,
release 0 of group 0 completes and its flush is sent, a probe of group 1 is
taken and its window closes with that flush still in flight, ``PROBE_ORDER``
is written to 0, and the probe is then looked up under 0, finds group 1 idle
and leaves ahead of the group 0 credit. The per-probe rule allows this. The
bench's directed E1 case runs the same order with cycles.

.. list-table::
   :header-rows: 1

   * - message model
     - release 1.1
     - release 1.2
   * - probes
     - 1, looked up at exit
     - 1, and 2 without liveness
   * - states of the passing run
     - 231,214
     - 7,234,124
   * - time of the passing run
     - 0 s
     - 62 s
   * - ``make model`` runs, time
     - 7, 2 min 52 s
     - 15, 9 min 10 s

Not checked. The model takes the design's timing as given: the lookup in
*c* + 4 sees every flush on ``fab_flush`` by *c* + 7, and the window closes
before the lookup. The switch count is not checked either, since a probe
held to ``STRICT`` = 0 that waits as a strict one breaks no safety rule.
Only a cycle-exact bench can see it: the order bench's run at the
configuration reset's boundary showed that the first stated count of 4
cycles was one short, and the specification now gives 5. The 16 band places and the north buffers
are not modelled, and their unbounded wait is taken as a free choice. Probes
of group 2 are left out, since groups 1 and 2 each hold one release. One
change of the setting is allowed in each run, from either starting value.
The liveness proof for two probes was stopped after 4 minutes with about
68 million of its 70 million constraints still open. The two-probe run
checks assertions and deadlock only. On a loaded machine an earlier run
took 240 s for the pipeline model and 255 s for two probes, against limits
of 300 s and 900 s.
