Release 1.4: make signoff over six configurations (run release-8)
=================================================================

Run ``release-8`` is one ``make signoff`` on a fresh clone of commit
``63ccd31``, with an empty home folder, a build folder of its own and 8
threads. It rebuilt both levels from the repaired RTL to GDS, the block's
ECO stage included, the metal change's patched RTL, synthesis, benches and
layout, and ran the whole sign-off of all six configurations and the
project's own checks on both block layouts. The benches are release 1.3's,
which the project's lock holds (``lock`` passed in every configuration).
Part of the time, two partial sign-off runs with ``--record`` (runs
``record-1`` to ``record-4``, each with its own ``--out``) read the same
build's tile and base block layouts beside it.

Verdicts
--------

::

@@VERDICTS@@

The project's own checks::

@@OWN@@

What failed
-----------

@@FAILED@@

Not run
-------

No second ``make signoff`` on the final commit was run, so no
configuration was judged against the figures recorded from this run.
``signoff run --release`` was not run. ``make handoff``, ``make power`` and
``make clock-offsets`` were not run on these layouts.
