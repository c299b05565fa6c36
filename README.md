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
routed base block. The base (metal revision 01) is built from the RTL in
[rtl/](rtl/) and checked with the locked benches; the change is a patch in [eco/](eco/)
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

**Release 1.4** repairs two hangs of release 1.3 and moves the supply
bumps onto one array, and lays both levels out again. A write of
`PART_MASK` (or a configuration reset) while a release had been taken by
some tiles of the mask in use and not the others closed every request port
for good; the band now counts each tile's acceptances and opens a lagging
tile for one cycle at a time until every tile of the old mask has taken
what the others have (specification, *Participation mask*). A line that
the slice wrote back between its regular beat and its replay beat kept its
release's count from reaching zero; a recorded way that is no longer dirty
in its replay beat now takes one off its entry's count (specification,
*Replay*). The bumps stand on one 50 um array of 3 x 12 sites shared by
both rails as a checkerboard, 18 a rail, over M9 straps of both rails under
every bump column (integration notes, *Floorplan, bumps and power*). Every
pin of both levels stays where release 1.3 placed it. The strict probe
order change is mapped again onto the new base's spares, so metal
revisions 01 and 02 at both grades carry the repairs; the way the layout
was found is in the run records *Release 1.4: laying out the repaired RTL*,
*Release 1.4: the misses of run release-8* (the `scan_en` tree split
by place, the north clock chain's first buffer, the last slews and hold
paths of the ECO stage, and the metal change's taps), *Release 1.4:
setup at 1.6 GHz on the north inputs* (the ECO stage's SLVT twins on
paths under 12 ps and a later clock leaf for `u_north.out_rd[0]`) and
*Release 1.4: hold at FF by the flow's timer on both block layouts* (the
own timing checks judge the timer's exact slacks, and the ECO stage's
last step slows a cell in place on the hold path to
`u_north.out_used[1]`).

**Status.** Release 1.4 is signed off. Run `release-11`, one `make
signoff` on a clean clone of `40ba6ab` (8 threads), rebuilt both levels and
the metal change's block and ran the whole sign-off of all six
configurations and the project's own checks
([runs/2026-12-27-release-11.rst](runs/2026-12-27-release-11.rst)):
SIGNOFF PASS in all six, and every own check passed on both block layouts,
the flat timing and `make eco-check` judging the timer's exact slacks.
Its tile and its block up to routing are byte for byte those of run
`release-10`; its ECO stage ends with the hold step of the run record
*Release 1.4: hold at FF by the flow's timer on both block layouts*, and
its final layouts are byte for byte that record's build `h2`. Commits
after `40ba6ab` change documents, the pending list's text, pictures, run
records and trials' scripts outside the build only (`runs/l4/hold_ends.tcl`
runs at `b63507a`, `runs/h1/hold_trim_reroute.tcl` at `40ba6ab`, each in
place of the step its header names). The release 1.3 layouts stay signed
off at their commits (run `release-7`).

Release 1.3 (commits `3a52fbc` to `58137b2`, run `release-7`), release 1.2
(commits `9293a8b` to `58a12a0`, run `release-6`), release 1.1
(commit `417bad4`, run `release-3`) and release 1.0 (commit `052f260`) stay
buildable from their commits.

<img src="doc/images/padauk_rel_routed.png" alt="routed block" height="360">

The routed block of run `release-11`, 125.28 x 578.88 um: tiles 0 to 3
below the band, 4 to 7 mirrored above it, the north interface at the top,
under the M9 straps that alternate between the rails every 3.125 um. The
other pictures, including the IR drop maps of both levels at both grades,
are in [doc/images](doc/images); they are drawn from release 1.2's base
layouts and run `release-6`'s sign-off reports (`make pictures`, `make
ir-maps`) and were not drawn again for release 1.4.

## Targets and results

Figures are those of run `release-11` (a `make signoff` of commit
`40ba6ab`), release 1.4's layouts; run `release-7`'s, of release 1.3's
layouts, are in its record. Setup is at SS, hold at FF. "ECO" is the block with the strict
probe order change (metal revision 02).

| target | limit | tile, 1.5 GHz | block, 1.5 GHz | ECO, 1.5 GHz | tile, 1.6 GHz | block, 1.6 GHz | ECO, 1.6 GHz |
|---|---|---|---|---|---|---|---|
| sign-off (`release-11`) | SIGNOFF PASS | PASS | PASS | PASS | PASS | PASS | PASS |
| setup at SS | 0 ps (plan's aim +10 ps) | +39.4 ps | +40.0 ps | +35.9 ps | +22.7 ps | +12.0 ps | +8.0 ps |
| hold at FF | 0 ps, 8 ps uncertainty | +3.4 ps | +1.8 ps | +2.1 ps | +3.4 ps | +1.8 ps | +2.1 ps |
| scan shift (200 MHz), setup / hold | 0 ps | +4.19 ns / +3.4 ps | +3.82 ns / +1.8 ps | +3.82 ns / +2.1 ps | +4.19 ns / +3.4 ps | +3.82 ns / +1.8 ps | +3.82 ns / +2.1 ps |
| slew and load at pins (`electrical`) | 0.32 ns | pass | pass | pass | pass | pass | pass |
| port register skew (`clocks`) | 5% of the period | pass | pass | pass | pass | 27.1 ps of 31.25 | 27.2 ps of 31.25 |
| flat timing, tiles' routed netlists in the block (the timer's exact worst slack) | 0 ps |  | setup +38.0 ps, hold +0.37 ps | setup +37.8 ps, hold +0.23 ps |  | setup +11.4 ps, hold +0.37 ps | setup +11.2 ps, hold +0.23 ps |
| metal change, worst and through its gates (`make eco-check`) | 0 ps |  |  | worst setup +37.8 ps, hold +0.23 ps; through the change setup +61.9 ps, hold +7.4 ps |  |  | worst setup +11.2 ps, hold +0.23 ps; through the change setup +20.2 ps, hold +7.4 ps |
| static IR drop at 1x virus power | tile 0.4%, block 2.0% | 0.197% VDD, 0.196% VSS | 0.941% VDD, 0.946% VSS | 0.941% VDD, 0.946% VSS | 0.210% VDD, 0.208% VSS | 1.000% VDD, 1.005% VSS | 1.000% VDD, 1.005% VSS |
| both levels at 1.25x virus power (worst points added, `make ir-sum`) | 3% a rail |  | 1.422% VDD, 1.427% VSS | 1.422% VDD, 1.427% VSS |  | 1.512% VDD, 1.517% VSS | 1.512% VDD, 1.517% VSS |
| supply bumps | one 50 um array for both rails |  | 36 sites, 18 a rail, every neighbour 50.00 um away (`make bump-check`) | same bumps |  | same bumps | same bumps |
| virus power at TT |  | 14.14 mW | 128.80 mW | 128.80 mW | 15.03 mW | 136.96 mW | 136.96 mW |
| mutants caught, all / control (in brackets: by the block's own bench alone, which binds at a release) | 85% / 70% | 96.7% / 100% | 96.7% / 90.0% (86.7% / 80.0%) | 96.7% / 90.0% (86.7% / 80.0%) | 96.7% / 100% | 96.7% / 90.0% (86.7% / 80.0%) | 96.7% / 90.0% (86.7% / 80.0%) |
| cells, by the sign-off | about 290,000 in all | 32,384 | 280,437 | 280,502 | 32,384 | 280,437 | same layout |
| Liberty view against routed timing (`make liberty-check`) | 3 ps an arc | within 0.57 ps | within 1.08 ps (121,504 arcs of both levels) | within 1.07 ps | same layout | same layout | same layout |
| SLVT share | 32% at most | 30.6% | 28.5% with the tiles (own cells 11.4%) | same cells | same layout | same layout | same layout |
| spare cells | about 1% (tile), 3% of the band by the control units | 300 (0.88%), 12 clusters | 887 in 28 clusters, 547 (2.55%) by the control units | 97 used by the change | same layout | same layout | same layout |
| metal-only change | no cell added, removed or moved; other wires held |  |  | 0 added, 0 removed, 0 resized, 0 moved; 183 nets rerouted |  |  | same layout |
| router violations, LVS | none | 0, pass | 0, pass | 0, pass | 0, pass | 0, pass | 0, pass |
| equivalence | proved | with the RTL | with the RTL | with the patched RTL | same | same | same |

The flat timing, Liberty check, equivalence, floorplan, SLVT, bump and ECO
figures are from the project's own checks in the same run (`make flat`,
`make liberty-check`, `make equiv`, `make check-floorplan`, `make
vt-check`, `make bump-check`, `make eco-check`). The run records in
[runs/](runs/) give the way there, above all *Release 1.4: laying out the
repaired RTL*, *Release 1.4: the misses of run release-8* and *Release
1.4: make signoff of the final layouts*, and
[runs/runs.csv](runs/runs.csv) lists every layout that decided something.

## Release bars

`signoff run --release` on run `release-11`'s build, each configuration
with its own `--out`, the tiles beside the end of the run and the blocks
two at a time after it: SIGNOFF PASS in all six, `rel_tile` and
`rel_tile_1600` with 28 checks passed, `padauk_rel` and `padauk_rel_1600`
with 30, `padauk_rel_eco` and `padauk_rel_eco_1600` with 31. Release
1.3's bars (run `release-7`'s build) were SIGNOFF PASS in all six
configurations; its record keeps them.

## Using it

The test command is `make ci`, which `.ci/run` calls. It runs the flow from
the RTL to the GDS of both levels once, the metal ECO stage on the routed
base block (`make eco-layout eco-check`), the whole sign-off of the 1.6 GHz
base configurations (`rel_tile_1600`, then `padauk_rel_1600`), the lock,
function and early checks of the 1.5 GHz ones (`--only lock,design,bench`
and `--early`), the ECO configuration's quick groups
(`padauk_rel_eco_1600 --only lock,design,frozen,equiv`), the change's benches
(`make eco-bench`), the benches of the two repairs (`make fix-bench`), and the project's own checks (floorplan and scan with the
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
benches under `build/eco/`), `make fix-bench` (the benches of release 1.4's
two repairs, which fail on release 1.3's RTL: `FIX_RTL=DIR`), `make eco-bench` (the patched release 1.1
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
| `rtl/` | the SystemVerilog of both levels, one module a file |
| `tb/` | reference model, slice model, the benches of both levels (the independent block bench in `tb/sys/`, the block's directed bench `padauk_rel_corner_tb.sv`), the reset and scan shift benches, all locked at release 1.3's; the benches of release 1.4's two repairs (`rel_tile_fix_tb.sv`, `sys/padauk_rel_fix_tb.sv`, described in `tb/repair_benches.rst`) |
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

Release 1.4 is signed off in all six configurations (run `release-11`).
The pending list ([signoff/pending](signoff/pending)) holds the 1.6 GHz
grade's two setup aims, under keys of the project's own, which the sign-off
does not judge. Read on run `release-11`'s layouts:

- **Hold margins.** The tile reads +3.4 ps of hold at FF, the base block
  +1.8 ps (`prb_in_data[82]` to `u_north.in_store[178]`) and the metal
  change's block +2.1 ps (a scan path into `u_link_1.tok_data[22]`), under
  the plan's aim of +4 ps (release 1.3: +4.4, +7.5 and +5.5 ps; run
  `release-9`: +3.4, +2.1 and +2.1 ps). The port budgets count from the
  register nearest the mean clock arrival at each corner; the ECO stage's
  clock leaf step moved the means, and the register that the base block's
  budgets now count from at FF arrives early enough to put its north
  inputs' hold about 2 ps under release-9's. A step that gave those paths'
  registers other sizes cost the metal change's block more setup than the
  grade's figure of release 1.3 allowed (build `l4`) and was not kept.
- **The flow's hold margins at FF.** The flow's timer, whose exact
  slacks the flat timing and `make eco-check` judge against 0 ps, reads
  the worst hold at FF at +0.37 ps on the base block and +0.23 ps on the
  metal change's, both on the path from `prb_out_ready` to
  `u_north.out_used[1]`, whose every gate its setup path shares (the
  sign-off reads +2.5 and +3.1 ps there). The ECO stage's last step aims
  at 1.5 ps and takes what a slower cell in place gives (an OAI21xp33 on
  that path); the other north inputs under 1.5 ps have only variants
  whose nets would need routing again, and a router pass moves the
  registers that the budgets count from, and with them the sign-off's
  setup on every north input (run record *Release 1.4: hold at FF by the
  flow's timer on both block layouts*). The two layouts' budgets count
  from different registers, and a change that moves a clock net's load
  may move these figures by up to about 1 ps.
- **1.6 GHz setup aim (pending).** The plan aimed at +10 ps at SS by the
  sign-off at both levels and +15 ps by the flow's own timing before the
  block's ECO stage. The tile reads +22.7 ps and the base block +12.0 ps;
  the metal change's block reads +8.0 ps, on the same north input paths,
  since its budgets count from other registers (release 1.3: base +5.5 and
  metal change +5.2 ps; run `release-9`: +4.6 and +4.5 ps). The north
  inputs' 360 ps budget does not scale with the period, their setup at SS
  and hold at FF share the first gates of the handshake registers, and the
  ECO stage's SLVT twins and clock leaf step take what a layout change
  gives; a register stage at the north inputs (an RTL change) would reach
  the aim on both layouts.
- **The north inputs and the last slews depend on the build.** Release
  1.4's builds read the north inputs from -12.7 to +7.4 ps at 1.6 GHz, and
  small moves of the ECO stage (slew buffers a third of the way, build
  `t11`) turned one pin over the slew limit into five and the worst hold
  path to -0.06 ps, and any change of a clock may change the registers
  that the port budgets count from (about 2 ps on every port). The ECO
  stage's last steps mend a slew where a net's route runs long, a hold
  path that the flow reads under 0.5 ps, setup under 12 ps at SS and, in
  place, hold under 1.5 ps at FF; a change of the base's placement may
  still need new ones.
- **`scan_en`** is held by case analysis in both modes, so its tree is
  built by fan-out alone and split by place only where its slews read over
  200 ps in the flow; the sign-off reads slews on long wires up to a third
  over the flow's extraction.
- **The tests of the two hangs.** The benches that the sign-off runs are
  locked at release 1.3's, so the cases that fail on release 1.3 and pass
  on release 1.4 stand in benches of their own (`make fix-bench`), which the
  sign-off's bench and mutant checks do not run. By the locked benches
  alone the sign-off's draw lets through tile mutant 28 (the new retire
  logic) and block mutants 15 (the switch's quiet term), 91 (its quiet
  count) and 97 (a tile's stage-3 valid in reset): 86.7% of all and 80.0%
  of the control mutants at the block, within the 85% and 70% bars.
- **The integration notes' tables** of port timing, clock means, power and
  the hand-off are release 1.2's measurements. Run `release-11` wrote the
  hand-off files of its layouts for the Liberty check, but the tables were
  not read again from them, and `make power` and `make clock-offsets` were
  not run on its layouts. Every port stands where release 1.3 placed it.
- **The ID register** reads the same on release 1.4 as on release 1.3 for
  each metal revision, so software cannot tell the repaired block from
  release 1.3's.
- **Spares beside the control units** are 547, 2.55% of the band's cells,
  not the plan's 3%.
- **Equivalence of the ECO layout** with the patched RTL is proved without
  the patched synthesis' stage hints.
- The tiles' clock delay buffers are sized at SS only; no step tunes them at
  FF.
- The sign-off's DRC of the block samples windows of the die, and it does
  not judge the markers of the rules that stock blocks break too.
- The kit has no LVS deck: the sign-off's LVS traces the GDS's metal and
  vias to the cells' pins and extracts no devices.
