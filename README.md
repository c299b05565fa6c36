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

**Release 1.2** adds spare cells to the base layers of both levels and
makes one functional change, strict probe order (register `PROBE_ORDER` at
0x02C, metal revision 02, `ID` 0x5052_4C02), as a metal-only ECO on the
routed base block. The base (metal revision 01) is built from release 1.1's
RTL and benches, which are locked; the change is a patch in [eco/](eco/)
that `make` applies to a copy, and the metal ECO stage maps it onto the
base's spares and routes only its own nets. There are six sign-off
configurations: `rel_tile`, `padauk_rel` and `padauk_rel_eco` at 1.5 GHz and
the same three at 1.6 GHz (`_1600`). The spare plan, the change and the way
a metal-only change is made are described in the specification's sections
*Spare cells*, *Metal-only changes* and *Strict probe order*.

**Release 1.3** is the work on the north interface's margin at 1.6 GHz. A
scratch copy of the base showed that neither the flow's timer nor the
sign-off credits the clock path that an input's budget reference register
shares with its capture register, and nine trial builds of new clock feeds
for the block's far register groups (branches of the main tree, north
trees of small buffers) and of hold rules for the north inputs gave no
more room between setup at SS and hold at FF than release 1.2's base
(run records *Release 1.3: does either timer credit the north inputs'
common clock path?* and *Release 1.3: north interface clock structure*).
Release 1.3 therefore keeps release 1.2's layouts and metal change byte
for byte, and adds `make clock-offsets` (each register group's clock
offset from the mean), `make power` on either block layout, and pictures
of the spare clusters. The grade's setup aims at 1.6 GHz stay missed and pending
(section *Known limits*).

**Status.** Release 1.3 is signed off. One `make signoff` on a clean
clone of `3a52fbc` (run `release-7`, 1 h 14 min on 8 threads, exit 0,
[runs/2026-12-25-release-7.rst](runs/2026-12-25-release-7.rst)) rebuilt
the tile, the base block and the metal change's block byte for byte as
release 1.2's (GDS MD5 `ec697b31`, `80bfb503`, `2ae4642c`) and gave
SIGNOFF PASS in all six configurations, `rel_tile`, `rel_tile_1600`,
`padauk_rel`, `padauk_rel_1600`, `padauk_rel_eco` and
`padauk_rel_eco_1600`, with every project check passing on both block
layouts at both grades; every figure of its six sign-off reports equals
run `release-6`'s. `signoff run --release` then gave SIGNOFF PASS on each
of the six configurations in that build (section *Release bars*). CI
(`.ci/run` on a clean clone of `d2b5717` with an empty HOME, alone on the
machine, run `ci-11`) gave 23 passed, 0 failed in 23 min 27 s, with the
same three GDS. Commits after `3a52fbc` change documents,
run records and the reasons of the pending aims only.

Release 1.2 (commits `9293a8b` to `58a12a0`, run `release-6`), release 1.1
(commit `417bad4`, run `release-3`) and release 1.0 (commit `052f260`) stay
buildable from their commits.

<img src="doc/images/padauk_rel_routed.png" alt="routed block" height="360">

The routed block, 125.28 x 578.88 um: tiles 0 to 3 below the band, 4 to 7
mirrored above it, the north interface at the top. The other pictures,
including the IR drop maps of both levels at both grades, are in
[doc/images](doc/images); the IR maps are drawn from run `release-6`'s
sign-off reports of the base configurations (`make ir-maps`), the other
pictures from release 1.2's base layouts.

## Targets and results

Figures are those of run `release-4` (commit `32be3c9`), which runs
`release-6` (commit `9293a8b`, release 1.2) and `release-7` (commit
`3a52fbc`, release 1.3) repeated figure for figure (the layouts are
those of commits `1c3f297` for the tile and the base block and `74fef0a`
for the ECO block), whose sign-off figures equal those of the separate
recorded runs `signoff-tile-9`, `signoff-tile-1600-3`,
`signoff-block-1600-3` and `signoff-eco-1600-2` on the same files. Setup is
at SS, hold at FF. "ECO" is the block with the strict probe order change
(metal revision 02).

| target | limit | tile, 1.5 GHz | block, 1.5 GHz | ECO, 1.5 GHz | tile, 1.6 GHz | block, 1.6 GHz | ECO, 1.6 GHz |
|---|---|---|---|---|---|---|---|
| setup at SS | 0 ps (plan's aim +10 ps) | +45.2 ps | +47.2 ps | +46.9 ps | +24.8 ps | +5.5 ps | +5.2 ps |
| hold at FF | 0 ps, 8 ps uncertainty | +4.4 ps | +7.5 ps | +5.5 ps | +4.4 ps | +7.5 ps | +5.5 ps |
| scan shift (200 MHz), setup / hold | 0 ps | +4.23 ns / +4.4 ps | +3.75 ns / +7.5 ps | +3.72 ns / +5.5 ps | +4.23 ns / +4.4 ps | +3.79 ns / +7.5 ps | +3.76 ns / +5.5 ps |
| flat timing, tiles' routed netlists in the block | 0 ps |  | setup +44.4 ps, hold +5.9 ps | setup +42.6 ps, hold +6.0 ps |  | setup +2.7 ps, hold +5.9 ps | setup +0.9 ps, hold +6.0 ps |
| static IR drop at 1x virus power | tile 0.4%, block 2.0% | 0.21% VDD, 0.22% VSS | 1.17% VDD, 1.21% VSS | 1.17% VDD, 1.21% VSS | 0.22% VDD, 0.23% VSS | 1.25% VDD, 1.29% VSS | 1.25% VDD, 1.29% VSS |
| both levels at 1.25x virus power (worst points added) | 3% a rail |  | 1.725% VDD, 1.790% VSS | 1.725% VDD, 1.790% VSS |  | 1.835% VDD, 1.903% VSS | 1.835% VDD, 1.903% VSS |
| virus power at TT |  | 13.48 mW | 122.75 mW | 122.76 mW | 14.33 mW | 130.53 mW | 130.53 mW |
| worst setup path at SS |  | `rst_sync_n to rst_n_q` | `prb_in_valid to u_north.in_used[1]` | `prb_in_valid to u_north.in_used[1]` | `u_select.s4_slot[40]$_DFF_P_/QN to u_table.count[133]$_SDFF_PP0_/D` | `prb_in_valid to u_north.in_used[1]` | `prb_in_valid to u_north.in_used[1]` |
| mutants caught, all / control | 85% / 70% | 30 of 30 / 20 of 20 | 30 of 30 / 20 of 20 | 30 of 30 / 20 of 20 | 30 of 30 / 20 of 20 | 30 of 30 / 20 of 20 | 30 of 30 / 20 of 20 |
| cells, by the sign-off | about 290,000 in all | 31,749 | 274,371 | 274,347 | 31,749 | 274,371 | 274,347 |
| Liberty view against routed timing | 3 ps an arc | 0 of 121,504 arcs over (both levels, both grades) | same run | 0 of 107,840 block arcs over | same layout | same layout | same layout |
| SLVT share | 32% at most | 29.6% | 27.2% with the tiles (own cells 8.9%) | 27.2% | same layout | same layout | same layout |
| spare cells | about 1% (tile), 3% of the band by the control units | 300 (0.9%), 12 clusters | 841 in 28 clusters, 501 (2.5%) by the control units | 76 used by the change | same layout | same layout | same layout |
| metal-only change | no cell added, removed or moved; other wires held |  |  | 0 added, 0 removed, 0 resized, 0 moved; 161 nets rerouted; `frozen` 24 of 24 |  |  | same layout |
| scan chains | balanced within one tile chain | 4 of 1,375 | 15 of 3,395 to 4,127 (`clk_core`), 1 of 111 (`clk_cfg`) | same chains | same layout | same layout | same layout |
| router violations, DRC, LVS | none | 0, pass, pass | 0, pass, pass | 0, pass, pass | 0, pass, pass | 0, pass, pass | 0, pass, pass |
| equivalence | proved | with the RTL | with the RTL | with the patched RTL | same | same | same |
| sign-off (`release-7`) | SIGNOFF PASS | PASS | PASS | PASS | PASS | PASS | PASS |

The flat timing, Liberty check, IR sum, equivalence, scan, floorplan, SLVT,
bump and ECO figures are from the project's own checks in the same run
(`make flat`, `make liberty-check`, `make ir-sum`, `make equiv`, `make
check-floorplan`, `make vt-check`, `make bump-check`, `make eco-check`, each
also with `BLOCK_LAYOUT=padauk_rel_eco`). The run records in [runs/](runs/)
give the way there, above all *Spare cells in the base layers*, *Release
1.2: trial of the strict probe order change on planned spares*, *Release
1.2: the metal change stage* and *Release 1.2 benches on the changed RTL*, and
[runs/runs.csv](runs/runs.csv) lists every layout that decided something.

## Release bars

`signoff run signoff/NAME.toml --release` in `release-7`'s build, from its clone
brought to commit `258cbc1` (documents and pending reasons only after `3a52fbc`),
one configuration at a time and alone on the machine: SIGNOFF PASS in all
six.

| configuration | `--release` | wall time |
|---|---|---|
| `rel_tile` | SIGNOFF PASS, 28 passed | 4 min 15 s |
| `rel_tile_1600` | SIGNOFF PASS, 28 passed | 4 min 33 s |
| `padauk_rel` | SIGNOFF PASS, 30 passed | 16 min 25 s |
| `padauk_rel_1600` | SIGNOFF PASS, 30 passed | 16 min 23 s |
| `padauk_rel_eco` | SIGNOFF PASS, 31 passed | 16 min 11 s |
| `padauk_rel_eco_1600` | SIGNOFF PASS, 31 passed | 15 min 47 s |

Release 1.2's bars (run `release-6`'s build, commit `9293a8b`) were
SIGNOFF PASS in all six; its record keeps them.

## Using it

The test command is `make ci`, which `.ci/run` calls. It runs the flow from
the RTL to the GDS of both levels once, the metal ECO stage on the routed
base block (`make eco-layout eco-check`), the whole sign-off of the 1.6 GHz
base configurations (`rel_tile_1600`, then `padauk_rel_1600`), the lock,
function and early checks of the 1.5 GHz ones (`--only lock,design,bench`
and `--early`), the ECO configuration's quick groups
(`padauk_rel_eco_1600 --only lock,design,frozen,equiv`), the change's benches
(`make eco-bench`), and the project's own checks (floorplan and scan with the
spare cells, four-state reset, scan shift through every chain, SLVT share,
bumps and feed points, flat timing at both grades, equivalence of both
levels, the Liberty check at both grades and the IR sum at 1.6 GHz), each of
which is also run once on a planted defect and must fail there. It ends with
`ci: N passed, N failed`.

`make signoff` rebuilds both levels and the ECO layout once and runs the
whole sign-off of all six configurations and the project's checks on both
block layouts (`BLOCK_LAYOUT=padauk_rel` and `padauk_rel_eco`), with the IR
sum of each layout at both grades; it passes only with SIGNOFF PASS in all
six and every check passing. The four block runs go one after another,
since each takes up to 23 GB. Other targets: `make tile-route` and `make
top-route` (flow stages, each saving its database under `build/`; the
block's last stage is an ECO on the routed database), `make eco-rtl`,
`eco-synth`, `eco-tb` (the patched RTL, its synthesis and the patched
benches under `build/eco/`), `make eco-bench` (the patched release 1.1
benches and the strict probe order bench on the changed RTL, and planted
runs that must fail), `make eco-hand-mutants`, `make eco-layout` and `make
eco-check` (the metal ECO stage and its checks: cells added, removed or
moved, nets rerouted, equivalence with the patched RTL, timing and slew and
load limits at both grades), `make eco-trial` (the change on trial spares of
a copy of a base without spares), `make views`, `make handoff` (GDS, LEF,
Liberty and SPEF by corner, netlists with and without physical cells,
stand-alone constraints of both grades' modes and a manifest, for both
levels), `make liberty-check`, `make power`, `make flat`, `make ir-sum`,
`make ir-maps`, `make equiv`, `make check-floorplan`, `make reset-check`,
`make scan-check`, `make vt-check`, `make bump-check`, `make
clock-offsets` (each register group's mean clock arrival against the mean
at SS and FF, and the north inputs' worst paths), `make pictures`, and
`make model`, which runs the protocol models outside CI (Debian package
`rumur`). The block views, hand-off, own checks, `make power` and `make
clock-offsets` take the block layout from `BLOCK_LAYOUT` (default `padauk_rel`; `padauk_rel_eco` for metal
revision 02). The layout is closed against the 1.6 GHz constraints
(`LAYOUT_GRADE ?= 1600`).

The project needs the machine's `signoff` command, which is its sign-off,
the tools listed in [tools/README.rst](tools/README.rst), the ASAP7 platform
of OpenROAD-flow-scripts under `$FLOW_HOME`, OpenROAD (for the pictures) and
Python 3.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog of both levels, one module a file (locked from release 1.2) |
| `tb/` | reference model, slice model, the benches of both levels (the independent block bench in `tb/sys/`, the block's directed bench `padauk_rel_corner_tb.sv`), the reset and scan shift benches |
| `eco/` | the release 1.2 change: the RTL patch, the benches' patch, the strict probe order bench, hand mutants, and the change as gates on spare cells |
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
([signoff/pending](signoff/pending)) holds the 1.6 GHz grade's two setup
aims that the layouts miss, under keys of the project's own, which the
sign-off does not judge. These are the misses, margins and checks that a
reader should know about, read again for release 1.3 on release 1.2's
layouts, which it keeps:

- **1.6 GHz setup aim (pending).** The plan aimed at +10 ps at SS by the
  sign-off at both levels and +15 ps by the flow's own timing before the
  block's ECO stage. The sign-off reads +5.5 ps for the base block and
  +5.2 ps for the ECO block, both on the north inputs (`prb_in_valid` to
  `u_north.in_used[1]`), and +24.8 ps for the tile; the flow's one-corner
  sessions and the flat timing read +2.7 ps for the base block and +0.9 ps
  for the ECO block, and the routed stage before the block's ECO stage
  +13.2 ps (block) and +12.2 ps (tile). The north inputs' 360 ps budget
  does not scale with the period. Their setup at SS and hold at FF share
  the first gates of the handshake registers, and a delay cell costs about
  2.2 ps at SS for each ps of hold at FF, more than the clock tree's own
  1.7 to 1. Release 1.3's nine trials of clock feeds and hold rules
  (runs `trial-1` to `trial-9`) reached at best +6.1 ps setup and +4.0 ps
  hold in the flow's timer and +3.3 ps setup by the sign-off, so the aims
  stay pending; by these figures only a register stage at the north inputs
  (an RTL change, outside this release) would reach them.
- **The north inputs are not held by the plan.** Thirteen builds of the
  revised spare plan gave the north inputs -19.7 to +3.2 ps of setup and
  -4.5 to +11.2 ps of hold at 1.6 GHz in the flow's timer, from the
  rounding of the north clock group's delay cells and where hold repair pads
  the shared input nets; the build kept is the one that reads like release
  1.1. The flow is deterministic at a pinned thread count, so a clean
  checkout rebuilds it exactly, but a change of the base's placement may
  lose it (run record *Spare cells in the base layers*). Release 1.3's
  plan asked that every build of its final structure read the north inputs
  within 5 ps of the kept one; no new structure was kept, and the spread
  of release 1.2's structure is the one above.
- **Release 1.3's plan, parts not done.** Since no trial base was kept,
  the north input logic was not placed as one compact group, the metal
  change was not mapped onto a new base's spares (its trial, review row
  N4), and no new base was signed off; the change stays on release 1.2's
  base, where `make eco-check` times it at both grades. The trials' clock
  power was not measured.
- **The change's margin.** Through the change's cells the ECO layout has
  +3.2 ps of setup at 1.6 GHz and SS in the flow's timer (`axi_araddr[8]`
  through a spare AO21 to `u_regs.axi_rdata[1]`): the register port's south
  interface falls from +33.6 ps on the base to +3.2 ps (hand-off runs
  `handoff-4` and `handoff-5-eco`), since the read decode of 0x02C adds a
  gate and a wire to the address-to-read-data path. The sign-off reads the
  ECO block's worst setup on the north inputs (+5.2 ps), not there. On the
  ECO block the hand-off's netlist copy of the constraints reads north-input
  hold 0.5 ps more optimistic than the sign-off (integration notes).
- **Spares beside the control units** are 2.5% of the band's cells, not
  the plan's 3%: the clusters were made smaller and more numerous, placed
  by groups of each unit's cells, so that the change's gates stand a median
  2.2 um from the logic they join. The first spare base, with one large
  cluster a unit, could not carry the change (its laid-out change missed by
  96.9 ps at 1.6 GHz), which the trial showed before that base was signed
  off.
- **Tile hold** is +4.4 ps at FF (release 1.1: +8.8 ps), on the input path
  from `rel_req_valid` to `u_table.req_ready`, after the tile's clock tree
  was rebuilt with its spare flops; the tile's setup rose to +24.8 ps at
  1.6 GHz.
- **The switch rule's count** was first stated as 4 cycles; the order
  bench showed that a probe taken 4 cycles after the configuration reset is
  sampled can still be looked up as strict, and the specification now gives
  5 cycles. The fabric's credit loop is 8 cycles plus the fabric's delay,
  not 7 as the specification said before the bench measured it.
- **Equivalence of the ECO layout** with the patched RTL is proved without
  the patched synthesis' stage hints; with them the proof was still open
  after 15 minutes.
- **Mutants.** The sign-off's draw holds no line of the change; 21 hand
  mutants of the change's own lines are all caught by the order bench
  (`make eco-hand-mutants`). With the block's directed bench every drawn
  mutant is caught; the design's own bench alone still lets six through (4,
  10, 17, 90, 93, 109; run record *Block mutants: a directed bench for the
  six survivors*), and the test that catches mutant 4 sends a replay beat
  that the integration notes forbid.
- **Liberty view and one OAI22 arc.** The view writer reads the B1 arc of
  one OAI22 in the block about 4.4 ps faster at SS than the timer does; the
  block's hold step keeps a delay cell on that path where the port's setup
  path does not run, and the check passes on both block layouts (run record
  [*The block's view and one OAI22 arc*](runs/2026-12-25-liberty-view-path.rst)).
- The tiles' clock delay buffers are sized at SS only; no step tunes them at
  FF.
- The sign-off's DRC of the block samples windows of the die, and it does
  not judge the markers of the rules that stock blocks break too.
- The kit has no LVS deck: the sign-off's LVS traces the GDS's metal and
  vias to the cells' pins and extracts no devices.
