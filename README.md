# Padauk-REL

Padauk-REL is the L2 release and fence-combining engine of the GPU compute
die: eight `rel_tile` slice-engine tiles, which compare every line of their
slice's tag sweep against its open releases and send downgrade commands, and
the `padauk_rel` top, which merges the tiles' completions into one fabric
flush per release and orders cross-die probes against the flushes in flight.
It is built in ASAP7 at 1.5 GHz. The design is described in
[doc/specification.rst](doc/specification.rst), its ports and registers in
[doc/interface.rst](doc/interface.rst).

<img src="doc/images/padauk_rel_placed.png" alt="placed block" height="420">
<img src="doc/images/rel_tile_routed.png" alt="routed tile" height="160">

The block after placement (left, 127 x 544 um: tiles 0 to 3 upright below the
band, 4 to 7 mirrored above it) and one tile after routing (right,
117 x 60 um).

**Status: the block is not signed off.** The tile level gives SIGNOFF PASS
(run `signoff-tile-1`, commit `3c615d3`); the block is placed and has a clock
tree that misses setup and hold, and it does not route yet. The open items
stand in [signoff/pending](signoff/pending).

## Targets and results

Figures are from the tile's sign-off `signoff-tile-1` (commit `3c615d3`), the
block's tree `cts-2` (commit `75f1765`) and
the CI run `ci-1` (commit `4dd0ab7`), recorded in [runs/](runs/).

| target | limit | tile | block | run |
|---|---|---|---|---|
| setup at SS, clk_core 1.5 GHz | 0 ps | +24.5 ps | -44.9 ps after the tree (placed 0 ps) | signoff-tile-1, cts-2 |
| hold at FF | 0 ps, 8 ps uncertainty | +8.9 ps | +1.6 ps after the tree | signoff-tile-1, cts-2 |
| static IR drop at 1x virus power | tile 0.4%, block 2.0% | 0.318% | not run: not routed | signoff-tile-1 |
| beat to command | 7 cycles, fixed | 7 min, 7 max | 7 min, 7 max | ci-1 bench |
| virus commands a cycle | 4 a tile, 32 a block | 4.000 | 32.000 | ci-1 bench |
| cells | 65,000 tile, 64,000 top | 31,097 at DEPTH 48 | 19,369 of its own | ci-1 |
| utilization, aspect | 62%, 2:1 | 62.0% floorplan, 69.0% routed; core 1.97 | | signoff-tile-1 |
| channels, end bands | 10 um at most | | 4.32 um, 6.48 um | ci-1 |
| bumps | equal a rail | | 22 VDD, 22 VSS | ci-1 |
| SLVT share | 32% | 15.1% placed | 12.4% placed | placed-3 |
| mutants | 26 of 30, 14 of 20 | pass | pass, 27 of 30 and 18 of 20 | ci-1 |
| router violations | none | 0 | not routed | ci-1 |
| sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS | not yet | signoff-tile-1 |

## Using it

The test command is `make ci`, which `.ci/run` calls. It runs, for both
levels, the sign-off command's lock, design, bench and mutant checks, the flow
at full size (the tile to its GDS, the block through its clock tree), the
floorplan and scan check, timing across the levels, the early sign-off on the
placed layouts and the equivalence of the last netlists with the RTL, and ends
with `ci: N passed, N failed`. Steps whose miss stands in the pending list are
shown as open.

Other targets: `make tile`, `make tile-route`, `make top`, `make top-route`
(flow stages, each saving its database under `build/`), `make views` (the
tile's LEF and one Liberty a corner, from the routed tile),
`make flat`, `make check-floorplan`, `make equiv`, `make early`,
`make pictures`, and `make model`, which runs the two protocol models outside
CI (Debian package `rumur`). `make signoff` runs the whole sign-off of the
tile and then of the block, whose routing does not close yet.

The project needs the machine's `signoff` command, which is its sign-off, the
tools listed in [tools/README.rst](tools/README.rst), the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`, and Verilator.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog of both levels, one module a file |
| `tb/` | reference model, slice model and the benches of both levels |
| `model/` | the Murphi protocol models and their runner |
| `constraints/` | SDC by level and mode |
| `flow/` | layout stages by level, settings, scan, flat timing, pictures |
| `scripts/` | CI and the floorplan and scan check |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `tools/` | everything that names the synthesis, layout and equivalence tools |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the table of runs and the records of the runs that decided something |

## Open

What is not closed stands in [signoff/pending](signoff/pending) and in the
runs' records: the block's clock tree, routing, GDS, LVS and IR drop; the ECO
stage; the block's hand-off views; the block's coverage and RTL freeze; the
scan shift and four-state simulations and the SLVT check as scripts; and a
`make signoff` that passes at both levels.
