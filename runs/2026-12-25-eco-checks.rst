Release 1.2: own checks and hand-off of the metal change's block
===============================================================

The block views, the hand-off and the project's own checks read the base
block's files by name, so the metal change's layout (``padauk_rel_eco/``)
had none of them. The targets now take the block layout from
``BLOCK_LAYOUT``: ``padauk_rel`` (the default, the files of the 5_eco
stage) or ``padauk_rel_eco`` (its ``final`` files and the patched RTL).
The sessions take the layout's folder as ``LAYOUT``. Run as
``make BLOCK_LAYOUT=padauk_rel_eco TARGET``:

.. list-table::
   :header-rows: 1

   * - target
     - on the metal change's block
     - planted defect
   * - ``block-views``
     - LEF and Liberty by corner from ``final.odb`` and ``final.spef``,
       the same session and constraints as the base's
     - none (read by the Liberty check)
   * - ``handoff``
     - ``handoff/padauk_rel_eco/``: the base's 35 files, with
       ``MANIFEST.txt`` naming it metal revision 02 (the base block's
       ``handoff/MANIFEST.txt`` names revision 01)
     - none
   * - ``liberty-check``
     - the block only (the tile is the base's), both grades
     - ``axi_awvalid`` moved by 5 ps in a copy of the slow view
   * - ``flat``
     - both grades' modes at SS and FF with the tiles' netlists
     - 1 ns of slack asked for
   * - ``check-floorplan``
     - the routed database; the spares on the change's list
       (``spares.txt``) are kept out of the tie-off and open-output
       checks and must each drive a net
     - an unused spare's input left open, a spare flop in the south band,
       a used spare left off the list
   * - ``scan-check``
     - the block's 16 chains with the tiles' netlists
     - SI of the first spare flop on the change's list (STRICT's) tied low
   * - ``reset-check``
     - the patched RTL
     - ``out_used`` without its reset
   * - ``vt-check``, ``bump-check``
     - the change's netlist and DEF
     - as for the base
   * - ``ir-sum``
     - ``signoff/padauk_rel_eco.full`` and ``_1600.full`` with the base's
       tile runs
     - block VSS drop raised to 2.9%

On a routed database the floorplan check also follows the gates that the
ECO stage puts before the tiles' scan inputs. The band's share of control
spares (2.5%) counts only placed cells, so after routing it is printed and
left to the placed layout's check; the change adds and moves no cell
(``make eco-check``).

``make signoff`` now runs six configurations. The tile's two runs go
beside ``top-route``, ``eco-synth`` and ``eco-tb``, then ``eco-layout``.
``padauk_rel``, ``padauk_rel_1600``, ``padauk_rel_eco`` and
``padauk_rel_eco_1600`` then run one after another beside the own checks
of both layouts (``THREADS=4``; the change's logs are named
``padauk_rel_eco.TARGET.log``), and both IR sums follow. From a built
layout it takes the tile runs (15 min) and four block runs (about 25 min
each), about 2 hours; the own checks of the change's block took 3 min 18 s
in sequence here. CI gains ``make eco-layout eco-check``, ``make eco-bench``
and ``signoff run signoff/padauk_rel_eco_1600.toml --only
lock,design,frozen,equiv`` beside the block's 1.6 GHz sign-off.

Results on a development copy
-----------------------------

The copy holds the spare base and a change on it that misses timing
(151 nets rerouted, 70 spares), with the tile's routed netlist and
parasitics of release 1.1 standing in for the spare tile's (same ports)
and the tile's chain record of 1,375 flops taken from the specification.
Times at ``THREADS=4``:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - time
   * - ``eco-check``
     - FAIL at timing as expected: 1.6 GHz SS setup −96.9 ps; comparison,
       equivalence and both planted defects as before
     - 90 s
   * - ``flat``
     - FAIL as expected: setup −50.5 ps (func SS), −96.9 ps (1600_func
       SS), +111.4 ps and up at FF; hold +19.1 ps SS, +4.7 ps FF; planted
       fails
     - 66 s
   * - ``check-floorplan``
     - 12 passed, 0 failed: 16 chains through 8,518 scan flops, the
       longest 4,127; 70 used and 776 other spares; planted float, south
       and unlisted each fail
     - 3 s
   * - ``scan-check``
     - all 16 chains shift, the ``clk_cfg`` chain through 107 flops;
       planted cut: chain 15 does not shift
     - 8 s
   * - ``reset-check``
     - RESET CHECK PASS; planted fails
     - under 1 s
   * - ``vt-check``
     - own cells 12.1%, block with tiles 28.2% SLVT; planted fails
     - 2 s
   * - ``bump-check``
     - 22 bumps a rail, 110 feed points each; planted fails
     - 1 s
   * - ``handoff``, ``liberty-check``
     - 107,840 arcs compared, 0 over 3 ps; planted ``MISS padauk_rel slow
       bare: axi_awvalid rise: setup differs by -5.00 ps``
     - 21 s (``-j4``), 28 s
   * - ``ir-sum``
     - parsing only, on release 1.1's sign-off reports with the change's
       configurations: VSS 1.783% and 1.896%; planted ``MISS VSS: 3.907%``
     - under 1 s

The base's targets give the same commands as before (``make -n``), with
``LAYOUT=`` added to the sessions and ``--config`` named in ``ir-sum``. On
the copy the base's ``flat`` (+9.4 ps at 1.6 GHz SS), ``scan-check``,
``reset-check``, ``vt-check``, ``bump-check`` and ``ir-sum`` pass. Its
``liberty-check`` fails on the tile, whose hand-off netlist there is
release 1.1's against the spare tile's views. ``make signoff`` was run
with stand-ins for the sign-off command and the sub-makes: the order of
the runs, the logs and the verdicts came out as intended, and it exits 1
on a failed run or check.

Not run: any whole sign-off, ``signoff/padauk_rel_eco*.full`` (so the
change's IR sum on its own reports), the base's ``check-floorplan`` and
``equiv-block`` (no placed database in the copy), and ``eco-synth`` (the
copy's synthesis was kept), so CI's added time is estimated at about
6 minutes from the parts measured here (eco-check 86 s, eco-bench 51 s,
the partial sign-off 110 s, the layout about 75 s).
