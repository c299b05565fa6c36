# Padauk-REL

Padauk-REL is the L2 release and fence-combining engine of the GPU compute
die: eight `rel_tile` slice-engine tiles, which compare every line of their
slice's tag sweep against its open releases and send downgrade commands, and
the `padauk_rel` top, which merges the tiles' completions into one fabric
flush per release and orders cross-die probes against the flushes in flight.
It is built in ASAP7, and one layout serves two speed grades: 1.5 GHz
(`clk_core` 666.7 ps, a quarter of a 6.0 Gb/s HBM pin rate) and 1.6 GHz
(625 ps, for 6.4 Gb/s stacks), with `clk_cfg` at half the core clock in
both. The design is described in
[doc/specification.rst](doc/specification.rst) (the grades in its section
*Speed grades*), its ports and registers in
[doc/interface.rst](doc/interface.rst), and what chip integration needs in
[doc/integration.rst](doc/integration.rst).

**Release 1.1.** One layout (commit `417bad4`) gives SIGNOFF PASS in all
four sign-off configurations, both levels at both grades: `rel_tile`,
`padauk_rel`, `rel_tile_1600` and `padauk_rel_1600`. `make signoff` from a
clean clone of `d57969b` gave SIGNOFF PASS in all four, with every project
check passing, and exit 0 (run `release-3`,
[runs/2026-12-25-release-3.rst](runs/2026-12-25-release-3.rst)); `signoff
run --release` then passed on each of the four in the same build. The commits after `d57969b` change only documents (README,
doc/, runs/). The sign-off's checks have nothing pending; the pending list
([signoff/pending](signoff/pending)) holds the grade's two setup aims,
which the layout misses: the plan aimed at +10 ps of setup at SS by the
sign-off, and the block reaches +5.5 ps at 1.6 GHz and the tile +9.6 ps.
Release 1.0 (commit `052f260`, 1.5 GHz only) stays buildable from its
commit; the earlier 1.1 run `release-2` (layout of `1a1e97f`) failed the
Liberty check on one arc.

<img src="doc/images/padauk_rel_routed.png" alt="routed block" height="360">

The routed block, 125.28 x 578.88 um: tiles 0 to 3 below the band, 4 to 7
mirrored above it, the north interface at the top. The other pictures,
including the IR drop maps of both levels at both grades, are in
[doc/images](doc/images).

## Targets and results

Figures are those of the whole sign-offs `signoff-tile-8` (`rel_tile`),
`signoff-block-11` (`padauk_rel`), `signoff-tile-1600-2` (`rel_tile_1600`)
and `signoff-block-1600-2` (`padauk_rel_1600`) on the layout of commit
`417bad4` (the tile's runs were made on `1a1e97f`, whose tile is the same),
recorded in [runs/signoff.csv](runs/signoff.csv), and of the project's own
checks in run `release-3`, which rebuilt this layout byte for byte from a
clean clone and gave every one of the sign-off figures again.
Setup is at SS, hold at FF.

| target | limit | tile, 1.5 GHz | block, 1.5 GHz | tile, 1.6 GHz | block, 1.6 GHz |
|---|---|---|---|---|---|
| setup at SS | 0 ps (plan's aim +10 ps) | +26.3 ps | +47.0 ps | +9.6 ps | +5.5 ps (`prb_in_data[74]` to `u_north.in_store[74]`) |
| hold at FF | 0 ps, 8 ps uncertainty (aim +5 ps) | +8.8 ps | +5.8 ps | +8.8 ps | +5.8 ps |
| scan shift (200 MHz), setup / hold | 0 ps | +4.21 ns / +8.8 ps | +3.75 ns / +5.8 ps | +4.21 ns / +8.8 ps | +3.79 ns / +5.8 ps |
| flat timing, tiles' routed netlists in the block | 0 ps |  | setup +36.6 ps, hold +3.2 ps |  | setup +2.3 ps, hold +3.2 ps |
| static IR drop at 1x virus power | tile 0.4%, block 2.0% | 0.22% VDD, 0.21% VSS | 1.10% VDD, 1.21% VSS | 0.23% VDD, 0.23% VSS | 1.17% VDD, 1.29% VSS |
| both levels at 1.25x virus power (worst points added) | 3% a rail |  | 1.65% VDD, 1.78% VSS |  | 1.75% VDD, 1.90% VSS |
| virus power at TT |  | 13.50 mW | 122.9 mW | 14.36 mW | 130.7 mW |
| beat to command | 7 cycles, fixed | 7 min, 7 max | 7 min, 7 max | 7 min, 7 max | 7 min, 7 max |
| virus commands a cycle | 4 a tile, 32 a block | 4 | 32 | 4 | 32 |
| Liberty view against routed timing | 3 ps an arc | within 1.32 ps | within 1.16 ps (`view-path-3`) | within 1.32 ps | within 1.16 ps (`view-path-3`) |
| SLVT share | 32% at most | 30.3% | 27.9% with the tiles | 30.3% | 27.9% with the tiles |
| utilization, aspect | 62%, 2:1 | floorplan at 62%, 65.8% placed; core 114.858 x 58.32 um (1.97) |  | same layout |  |
| channels, end bands | 10 um at most |  | narrowest 3.79 um; end bands 4.32 and 8.62 um |  | same layout |
| bumps and feed points | equal a rail, 50 um grid |  | 22 a rail, 5 feed points each |  | same layout |
| scan chains | balanced within one tile chain | 4 of 1,372 | 15 of 3,389 to 4,118 (`clk_core`), 1 of 99 (`clk_cfg`) | same layout | same layout |
| router violations, DRC, LVS | none | 0, pass, pass | 0, pass, pass | 0, pass, pass | 0, pass, pass |
| equivalence with the RTL | proved | proved (sign-off and own check) | proved (sign-off and own check) | proved | proved |
| mutants caught, all / control | 85% / 70% | 30 of 30 / 20 of 20 | 30 of 30 / 20 of 20 | 30 of 30 / 20 of 20 | 30 of 30 / 20 of 20 |
| cells, by the sign-off | about 290,000 in all | 31,749 | 274,371 with the tiles | 31,749 | 274,371 with the tiles |
| sign-off | SIGNOFF PASS | PASS | PASS | PASS | PASS |

The flat timing, Liberty check, IR sum, equivalence, scan, floorplan,
SLVT and bump figures are from the project's own checks (`make flat`,
`make liberty-check`, `make ir-sum`, `make equiv`, `make check-floorplan`,
`make vt-check`, `make bump-check`). The run records in [runs/](runs/) give
the way there, above all *1.6 GHz grade: the release 1.0 layout read at
625 ps* and *1.6 GHz grade: closing one layout at 625 ps*, and
[runs/runs.csv](runs/runs.csv) lists every layout that decided something.

## Using it

The test command is `make ci`, which `.ci/run` calls. It runs the flow from
the RTL to the GDS of both levels once, the whole sign-off of the 1.6 GHz
configurations (`rel_tile_1600`, then `padauk_rel_1600`), the lock,
function and early checks of the 1.5 GHz ones (`--only lock,design,bench`
and `--early`), and the project's own checks (floorplan and scan, four-state
reset, scan shift through every chain, SLVT share, bumps and feed points,
flat timing at both grades, equivalence of both levels, the Liberty check at
both grades and the IR sum at 1.6 GHz), each of which is also run once on a
planted defect and must fail there. It ends with `ci: N passed, N failed`
and took 19 min 27 s on 8 threads in its last run (`ci-8`, a clean clone of
`f5b060f` with an empty home folder, alone on the machine), where it ended
`ci: 20 passed, 0 failed`; the run before (`ci-7`, on `17a570f`, the same
layout files) took 27 min 19 s with the same result.

`make signoff` rebuilds both levels once and runs the whole sign-off of all
four configurations (`rel_tile`, `padauk_rel`, `rel_tile_1600`,
`padauk_rel_1600`) and the same checks, with the IR sum at both grades; it
passes only with SIGNOFF PASS in all four and every check passing. Other
targets: `make tile-route` and `make top-route` (flow stages, each saving
its database under `build/`; the block's last stage is an ECO on the routed
database), `make views`, `make handoff` (GDS, LEF, Liberty and SPEF by
corner, netlists with and without physical cells, stand-alone constraints of
both grades' modes and a manifest, for both levels), `make liberty-check`,
`make power`, `make flat`, `make ir-sum`, `make ir-maps`, `make equiv`,
`make check-floorplan`, `make reset-check`, `make scan-check`,
`make vt-check`, `make bump-check`, `make pictures`, and `make model`, which
runs the protocol models outside CI (Debian package `rumur`). The layout is
closed against the 1.6 GHz constraints (`LAYOUT_GRADE ?= 1600`).

The project needs the machine's `signoff` command, which is its sign-off,
the tools listed in [tools/README.rst](tools/README.rst), the ASAP7 platform
of OpenROAD-flow-scripts under `$FLOW_HOME`, OpenROAD (for the pictures) and
Python 3.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog of both levels, one module a file |
| `tb/` | reference model, slice model, the benches of both levels (the independent block bench in `tb/sys/`, the block's directed bench `padauk_rel_corner_tb.sv`), the reset and scan shift benches |
| `model/` | the Murphi protocol models and their runner |
| `constraints/` | SDC by level and mode; one common file per level, the grades' periods and budgets in grade files |
| `designs/` | the sign-off's design descriptions, one per level and grade |
| `flow/` | layout stages by level, settings, scan, the block's clock groups, flat timing, grade timing, hand-off, pictures |
| `scripts/` | CI and the project's own checks |
| `signoff/` | sign-off configurations of both grades, locked limits, pending items |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the table of runs and the records of the runs that decided something |

## Known limits

The sign-off's checks have nothing pending. The pending list
([signoff/pending](signoff/pending)) holds the grade's two setup aims that
the layout misses, under keys of the project's own, which the sign-off does
not judge. These are the misses, margins and checks that a reader should
know about:

- **Liberty view and one OAI22 arc.** The view writer reads the B1 arc of
  one OAI22 in the block about 4.4 ps faster at SS than the timer does.
  That gate is on the path from `prb_out_ready` to `u_north.out_used[1]`,
  which on the layout of `1a1e97f` was the port's worst hold path, so the
  view's rise hold arc of `prb_out_ready` was 3.0 to 4.8 ps pessimistic and
  the Liberty check failed there. The block's ECO stage now puts a delay
  cell on that path where the port's setup path does not run, and the check
  passes on every arc; the writer's reading of the arc is unchanged, and
  the check would fail again if that path became the port's worst (run
  record [*The block's view and one OAI22 arc*](runs/2026-12-25-liberty-view-path.rst)).
- **1.6 GHz setup aim (pending).** The plan aimed at +10 ps at SS by the sign-off at
  both levels and +15 ps by the flow's own timing before the ECO stage. The
  sign-off reads +5.5 ps in the block (north inputs) and +9.6 ps in the
  tile; the flow's routed stage reads +11.4 ps in the block and +7.0 ps in
  the tile. The north inputs' registers sit
  on the north band's own clock feed, and the 5% derates on about 370 ps of
  insertion delay take some 40 ps of the 265 ps that the block has for a
  north path; a register stage at the north inputs (an RTL change) was not
  made. The 1.5 GHz grade keeps +47.0 ps on the same layout.
- **Flat timing** at 1.6 GHz has +2.3 ps of setup at SS, and hold flat is
  +3.2 ps at FF against the block sign-off's +5.8 ps (hold inside a tile
  reads a few ps worse flat than through the tile's view).
- **Mutants.** With the block's directed bench (`tb/padauk_rel_corner_tb.sv`,
  an extra bench of both block configurations) every drawn mutant is
  caught. The design's own bench alone still lets six through: 4
  (`rel_match_array.sv`), 10 (`rel_oldest_select.sv`), 17
  (`rel_status.sv`), 90 (`rel_replay_record.sv`), 93
  (`rel_probe_buffer.sv`) and 109 (`rel_flush_queue.sv`). The test that
  catches mutant 4 sends a replay beat that the integration notes forbid;
  no legal sequence tells that mutant apart (run record *Block mutants: a directed bench for the six
  survivors*).
- The integration notes' port timing and hand-off tables were read on the
  layout of `1a1e97f` (run `handoff-3`), which has one delay cell fewer
  inside the block; only their Liberty check and power figures were read
  again on `417bad4`.
- The tiles' clock delay buffers are sized at SS only; no step tunes them at
  FF.
- The sign-off's DRC of the block ran on 151 of the die's 754 windows (its
  own sampling), and it does not judge 245,980 markers in 16 rules that
  stock blocks break too.
- The kit has no LVS deck: the sign-off's LVS traces the GDS's metal and
  vias to the cells' pins and extracts no devices.
- The block's layout moves by tens of ps on its north port paths when the
  ports' buffers move; the flow is deterministic at a pinned thread count,
  so a clean checkout rebuilds this layout exactly.
