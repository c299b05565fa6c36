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
<img src="doc/images/rel_tile_placed.png" alt="placed tile" height="160">

The block (left, 123 x 544 um) and one tile (right, 117 x 60 um) after
placement: tiles 0 to 3 upright below the band, 4 to 7 mirrored above it.

**Status: not signed off.** Both levels are synthesized and placed at full
size; clock trees, routing, GDS and the full sign-off are still to come.

## Targets and results

Figures are from the runs recorded in [runs/](runs/) at commit `f45aea8` and
later, each with its run named there.

| target | limit | measured | run |
|---|---|---|---|
| clk_core at SS, setup | 0.6667 ns | tile 0 ps, block 0 ps worst slack placed, ideal clocks; flat +15.9 ps | placed-2 |
| hold at FF | 8 ps uncertainty | flat -13.0 ps placed, before any clock tree | placed-2 |
| beat to command | at most 7 cycles, fixed | 7 min, 7 max, both benches | bench |
| virus commands per cycle | 4 a tile, 32 a block | 4.000 and 32.000 | bench |
| cells, tile | 65,000 | 31,097 synthesized at DEPTH 48 | synth-1 |
| cells, top's own | 64,000 | 19,369 synthesized | placed-2 |
| tile utilization | 62% | 62.0% floorplan, 64.4% placed | placed-2 |
| tile aspect | 2:1 | core 115.1 x 58.3 um (1.97) | placed-2 |
| channels, end bands | 10 um at most | 4.32 um, 6.48 um | placed-2 |
| bumps | equal a rail | 22 VDD, 22 VSS | placed-2 |
| SLVT share | 32% of cells | tile 15.1%, top 12.4% placed | placed-2 |
| static IR drop at 1.25 x virus | 3% a rail | not run: needs the routed grid | open |
| mutants | 26 of 30, 14 of 20 control | tile: no survivor; block: see signoff/pending | mutants |
| sign-off | SIGNOFF PASS at both levels | lock, design, bench pass at both; the rest not run | bench |

## Using it

The test command is `make ci`, which `.ci/run` calls. It runs, for both
levels, the sign-off command's lock, design, bench and mutant checks, the flow
through placement at full size, the floorplan and scan check, timing across
the levels, the early sign-off on the placed layouts and the equivalence of
the placed netlists with the RTL, and ends with `ci: N passed, N failed`.

Other targets: `make tile`, `make top` (flow stages, each saving its database
under `build/`), `make views` (the tile's LEF and one Liberty a corner),
`make flat`, `make check-floorplan`, `make equiv`, `make early`,
`make pictures`, and `make model`, which runs the two protocol models outside
CI (Debian package `rumur`). `make signoff` is not written yet.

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
runs' records: the clock trees, routing, GDS and LVS, power and IR drop, the
ECO stage, the hand-off views after routing, coverage, the scan shift and
four-state simulations, and `make signoff`.
