run,commit,level,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
synth-1,183b6a3,rel_tile,synthesis,-62.8,-5443.6,,,,2777.8,DEPTH 32: 22564 cells; estimate of the layout met by 5 ps
synth-1,183b6a3,rel_tile,synthesis,,,,,,3266.5,DEPTH 40: 26747 cells
synth-1,183b6a3,rel_tile,synthesis,,,,,,3761.1,DEPTH 48: 31097 cells; chosen
synth-1,183b6a3,padauk_rel,synthesis,,,,,,5865.8,35856 cells; estimate missed by 96 ps in the group table
placed-0,4beecf8,rel_tile,placement,-28.7,-115.0,-9.8,,,4310,worst path to scan_out in functional mode
placed-0,4beecf8,padauk_rel,placement,-250.1,-21286.1,-11.5,,,65151,prb_out_ready to the band's probe counter
placed-1,e05e86f,padauk_rel,placement,-74.2,-2132.9,-11.4,,,65696,tile scan_out to the block's; group table slot read -61 ps
placed-1b,e05e86f,padauk_rel,placement,-153.9,-167680.1,-12.3,,,66021,slot read of 140-bit places across the band
placed-1c,61622b3,padauk_rel,placement,-272.3,-57119.3,-5.6,,,62128,north region held registers only; their gates were pushed out
placed-1d,3c484b4,padauk_rel,placement,0.0,0.0,-11.0,,,61977,regions take the gates that feed their registers
placed-1e,3c484b4,padauk_rel,placement,-208.2,-12437.0,-11.1,,,61924,slot update broadcast to 64 slots in its own cycle
placed-2,f1ec60e,padauk_rel,placement,0.0,0.0,-10.3,,,61901,flat SS setup +15.9 ps hold -10.3 ps; flat FF hold -13.0 ps
placed-2b,0631c6e,padauk_rel,placement,-385.3,-3972.8,,,,,probe valid enabling 96 flops 290 um away (before the fix)
placed-3,f45aea8,rel_tile,placement,0.0,0.0,-7.1,,,4325,utilization 64.4%; 4 chains; floorplan check passes
placed-3,f45aea8,padauk_rel,placement,0.0,0.0,-11.1,,,61901,16 chains; 22 bumps a rail; floorplan check passes
ci-1,4dd0ab7,rel_tile,routing,0.0,0.0,10.1,0,0,4630,clean clone; CI 13 passed 0 failed in 31 min; placement WNS 0 hold +1.3
ci-1,4dd0ab7,padauk_rel,clock tree,-63.3,-7356.9,-84.5,,,62402,placement WNS -8.6 (flat -8.6 SS; hold -4.9 FF); tree latency 243 to 540 ps
signoff-tile-1,3c615d3,rel_tile,sign-off,24.5,0.0,8.9,0,0,4604.9,SIGNOFF PASS; IR 0.318%; 27 checks passed
cts-1,4dd0ab7,padauk_rel,clock tree,-63.3,-7356.9,-84.5,,,62402,north end band clocked 85 ps after the mean; -max_skew 10 gives the same tree
cts-2,75f1765,padauk_rel,clock tree,-44.9,-5186.8,1.6,,,62257,north region short of the band ends; placement 0.0; kept
cts-3,86bd39c+,padauk_rel,clock tree,-79.8,-13367.8,1.2,,,62438,plus probe output register; placement -74.0; not kept
ci-3,c8c8b0a,both,clock tree (block); GDS (tile),-44.9,,1.6,0,0,,clean clone; CI 13 passed 0 failed; block placed 0.0 ps; tile routed clean
ci-2,5d77c6c,both,clock tree (block); GDS (tile),-63.3,,-84.5,0,0,,clean clone; CI 13 passed 0 failed
route-b1,4aa0920,padauk_rel,routing,-190.0,,5.9,0,,,first routed block; band from the whole top area; stubs blocked; tile band pins inside the outline
route-b2,695a458,padauk_rel,routing,0.0,,-39.8,0,,,far clock groups on own chains; clk_cfg delayed; M9 and M8 under their own bumps
route-b3,4473ef6,padauk_rel,ECO,0.0,0.0,5.4,0,,,own trees below the chains; ports buffered; hold repaired on extracted routes in the ECO stage
signoff-block-1,4473ef6,padauk_rel,sign-off,,,,0,,,"SIGNOFF FAIL: structure (22 unread inputs), electrical (scan_en slew 0.40 ns), rtl (tile scan_in; 3 counter bits undecided), ir 3.1% VDD 3.6% VSS; slack 36 of 36 passed"
signoff-tile-2,4473ef6,rel_tile,sign-off,9.5,,7.0,0,0,,SIGNOFF PASS
route-b4,fb9a704,padauk_rel,ECO,0.0,0.0,4.6,0,,,"denser M7 and M8, 2 um M8 and M9; scan_en tree of BUFx4f"
signoff-block-2,8855434,padauk_rel,sign-off,,,,0,,,"SIGNOFF FAIL: ir VSS 2.17% (VDD passes), one slew pin 0.333 ns, [[inserted]] entry for tile pins refused; slack 36 of 36 passed"
signoff-tile-3,4a55bde,rel_tile,sign-off,9.5,,7.0,0,0,4624.6,SIGNOFF PASS; IR 0.18% VDD 0.19% VSS; 13.2 mW
signoff-block-3,4a55bde,padauk_rel,sign-off,9.4,,1.4,0,0,5468.9,"SIGNOFF FAIL: 27 passed; ir VSS 2.17% (VDD 1.81%), electrical one pin 0.333 ns; 119.3 mW; clock latency 410 ps skew 50.7 ps port skew 30.1 ps"
ci-4,71c1cb5,both,sign-off (both levels),9.4,,1.4,0,0,,"clean clone in 22 min; ci: 11 passed 1 failed (the ECO stage's own report read hold -2.8 ps); tile SIGNOFF PASS; block SIGNOFF OPEN (ir, electrical)"
ci-5,632664b,both,sign-off (both levels),9.4,,1.4,0,0,,"clean clone in 19 min; ci: 12 passed 0 failed (flat timing open); tile SIGNOFF PASS; block SIGNOFF OPEN (ir, electrical)"
handoff-1,ad393c5,both,hand-off views,,,,,,,make handoff liberty-check power: 22 files a level; Liberty check 64 tile arcs over 3 ps driven (block within 3.0 ps); virus 120.3 mW traffic 118.3 mW at TT
scan-0,6dd79c1,padauk_rel,ECO,0.0,0.0,4.5,,0,62343,the old chains rebuilt for comparison (14 of 3286 and one of 6020 on clk_core); placement 0.0 ps hold +9.8 ps; flat SS setup -0.6 ps FF hold -1.2 ps
scan-1,83a7918,padauk_rel,ECO,-28.0,-185.5,5.0,,0,62864,balanced chains (3368 to 4116); placement -6.2 ps; north-band probe routes miss after the ECO
scan-1b,83a7918+,padauk_rel,ECO,-141.6,-7590.4,5.0,,,,one serpentine through all of the top's flops; placement 0.0 ps; probe routes through the edge column
scan-1c,83a7918+,padauk_rel,ECO,-3.3,-4.7,5.2,,,,the first stitching's serpentine order cut into the new shares; rel_req_valid[3] to u_tile_3; more ECO rounds gave the same
scan-1d,83a7918+,padauk_rel,ECO,-126.2,-791.1,5.1,,,,as scan-1c with the three-tile chains at the south end; probe routes
scan-2,8d2751a,padauk_rel,ECO,0.0,0.0,5.7,,0,62420,as scan-1c with the scan output buffers of tile-ended chains at their ports; worst setup path +12.3 ps; placement -9.2 ps; flat SS setup -8.6 ps FF hold +5.7 ps; check-floorplan and scan-check pass
link-1,20f7ab1,padauk_rel,global route,,,,yes,,,link stage in 43 um of the 4.32 um channel between tiles 5 and 6: GRT-0116 there (usage 22 of 17 in a cell)
link-3,a418fa3,padauk_rel,global route,-237.2,,,yes,,,stage spread over both sides of the channel; overflow at the channel's ends and in the stubs beside tile 5
link-4,19e783d,padauk_rel,detailed route,-20.7,,,0,27,,channel doubled to 8.64 um; 27 router violations in the west stubs beside tiles 4 and 5 (repair's buffers)
link-6,f2e232e,padauk_rel,ECO,-127.8,-3740.5,5.0,0,0,62874,edge columns blocked; tile 6's token receiver spread over the channel (g_rx[6].u_rx.rd to itself)
link-7,ab454e2,padauk_rel,ECO,-16.1,-144.0,4.7,0,0,,token receivers in a band region; tile input buffers at their pins cost the west port paths
link-9,6f3e5ef,padauk_rel,ECO,-102.6,-563.0,5.0,0,0,,tile request enable off the handshake; east pins' slew buffers 20 um away behind the blocked columns
link-12,8f44e6c,padauk_rel,global route,,,,yes,,,balanced scan chains merged; 472 nets across the stub beside tile 4 (489 tracks)
link-15,ada7bd6,padauk_rel,global route,0.0,,,yes,,,chains end on the top's southmost flops: placement and tree met; 476 repair buffers at the channel's west end
link-17,20b9def,padauk_rel,ECO,0.0,0.0,5.0,0,0,,link legs kept as single wires: routed clean; worst setup +9.8 ps by the flow
signoff-block-4q,20b9def,padauk_rel,sign-off (part),9.1,,2.7,0,,,slack passes; port skew 55 ps at the north handshake registers (limit 33); one slew pin 0.354 ns
signoff-block-4,41931b9,padauk_rel,sign-off,9.1,,2.7,0,0,5757.7,SIGNOFF FAIL: 27 passed; ir VSS 2.07% VDD 1.74%; two slew pins 0.393 and 0.341 ns (north legs); record (figures moved)
signoff-tile-4,0cf9d16,rel_tile,sign-off,22.9,,2.6,0,0,4594.0,SIGNOFF PASS (recorded); IR 0.32% VDD 0.30% VSS; 13.0 mW
signoff-block-5,fc586e0,padauk_rel,sign-off,-7.2,,0.1,0,0,5581.5,SIGNOFF FAIL: 26 passed; slack -7.2 ps (tile 7 scan output to a tile-0 channel flop's scan input); 3 ports without a buffer; ir passes 1.13% VDD 1.17% VSS; 118.8 mW
signoff-tile-5,fc586e0,rel_tile,sign-off,22.9,,2.6,0,0,4594.0,SIGNOFF PASS; same layout as signoff-tile-4
signoff-block-6,0bae9ea,padauk_rel,sign-off,-12.8,,0.9,0,0,,"SIGNOFF FAIL: 25 passed; slack -12.8 ps (rel_req_valid[7] into u_tile_7); electrical passes; levels could not judge the rebuilt tile GDS, so power and IR left the tiles out (not kept as figures)"
handoff-2,0e66a70,both,hand-off views,,,,,,,make handoff liberty-check power: 22 files a level; Liberty check 0 arcs over 3 ps (tile within 0.51 ps driven; block within 1.86 ps); virus 121.0 mW traffic 119.3 mW at TT
clk-1,fc21817,padauk_rel,ECO,-48.6,,3.4,0,0,,tiles' clock pins delayed to the top's mean (routing met setup +11.6 ps); the ECO's BUFx2 put back at prb_in_valid's pin drove its far loads
clk-2,fc21817,padauk_rel,ECO,0.0,0.0,-9.9,0,0,62587,port nets held from placement on: no port lost its buffer; hold left by repair on band scan inputs
clk-3,fc21817,padauk_rel,ECO,0.0,0.0,4.3,0,0,62588,hold misses left by repair padded at their pins (12 pins); worst setup +5.7 ps by the flow
signoff-block-7,fc21817,padauk_rel,sign-off,23.5,,9.8,0,0,,stopped during drc to free cores; slack (one failed item: the stale pending row) electrical power lvs routing gatesim ir passed; flat setup +5.8 ps SS hold +4.3 ps FF; Liberty check failed on the tile (9.4 ps)
tile-in-1,0e66a70,rel_tile,routing,0.0,0.0,10.1,0,0,,every input's buffer a BUFx4f at its pin: driven Liberty arcs within 0.51 ps at SS
signoff-tile-6,0e66a70,rel_tile,sign-off,26.2,,7.0,0,0,4614.6,SIGNOFF PASS (recorded); IR 0.189% VDD 0.191% VSS; 13.24 mW
signoff-block-8,0e66a70,padauk_rel,sign-off,14.2,,4.9,0,0,5920.4,SIGNOFF FAIL only on the stale record row (figures recorded); ir 1.22% VDD 1.19% VSS; 120.8 mW; flat setup +11.2 ps SS hold +5.4 ps FF
release-1,052f260,both,sign-off (both levels),14.2,,4.9,0,0,,make signoff from a clean clone in 31 min 44 s: SIGNOFF PASS at both levels (signoff-tile-7 and signoff-block-9) and every project check passed; signoff run --release passed at both levels; the layout equals 0e66a70's byte for byte
read-1600,052f260,padauk_rel,sign-off slack at 1.6 GHz,-27.5,-1657.2,4.9,0,0,,release 1.0 layout under the 1.6 GHz constraints: north in -27.5 ps (192 endpoints); south in -17.7 ps; tile -12.4 ps register to register
grade-1,b83fc80,padauk_rel,sign-off slack at 1.6 GHz,-0.9,,3.5,0,0,,both levels repaired at 625 ps with a 15 ps setup margin; tile +11.6 ps; 1.5 GHz +40.8 ps
grade-2,b83fc80,padauk_rel,sign-off slack at 1.6 GHz,12.1,,-9.2,0,0,,north and south inputs timed 10 ps inside their budgets; hold missed on north inputs
grade-3,b83fc80,padauk_rel,sign-off slack at 1.6 GHz,12.1,,-27.2,0,0,,hold pads at D pins; repair had taken the north delay cells out
grade-4,b83fc80,padauk_rel,routing (flow timing),-38.6,,,0,0,,27 ports lost their buffers in timing-driven placement
grade-5,b83fc80,padauk_rel,sign-off slack at 1.6 GHz,7.3,,-2.1,0,0,,port nets and buffers held; north and south input buffers BUFx4f; 1.5 GHz +38.5 ps
grade-6,b83fc80,padauk_rel,sign-off slack at 1.6 GHz,0.3,,-4.0,0,0,,north inputs timed 4 ps earlier at both edges by the flow
grade-7,b83fc80,padauk_rel,sign-off slack at 1.6 GHz,4.8,,-1.6,0,0,,pads sized by each cell's delay at SS
grade-8,b83fc80,padauk_rel,sign-off slack at 1.6 GHz,4.8,,-0.2,0,0,,SLVT cells on short paths made LVT
grade-9,768ec42,padauk_rel,sign-off slack at 1.6 GHz,4.8,,6.0,0,0,,single-corner hold step in the ECO stage; 1.5 GHz +38.6 ps
grade-10,768ec42,padauk_rel,sign-off slack at 1.6 GHz,5.9,,5.1,0,0,,delay cell on prb_in_valid's trunk moved to the branches; not kept
fin-1,768ec42,both,routing and ECO,4.8,,6.0,0,0,,clean clone rebuilt grade-9 exactly; tiles SIGNOFF PASS at both grades; flat -2.7 ps at 1.6 GHz; Liberty check failed (south inputs); floorplan check failed (32 supply pins)
grade-11,768ec42,padauk_rel,sign-off slack at 1.6 GHz,5.2,,4.6,0,0,,tile output buffers at their pins (tile +9.6 ps); north south and reset input buffers at their pins; flat passed; Liberty check failed on prb_out_ready hold (4.8 ps)
grade-12,1a1e97f,padauk_rel,sign-off slack at 1.6 GHz,5.5,,5.8,0,0,,end-register swaps only under 1 ps of hold; supplies connected at each saved stage; flat +2.3 ps; Liberty check still failed on prb_out_ready hold (4.8 ps)
grade-13,1a1e97f,padauk_rel,sign-off slack at 1.6 GHz,-17.8,,5.9,0,0,,north input buffers placed by their loads again; not kept
grade-14,1a1e97f,padauk_rel,sign-off slack at 1.6 GHz,-109.9,,7.8,0,0,,only prb_out_ready's buffer placed by its loads: north link leg -109.9 ps; Liberty check passed; not kept
signoff-tile-8,1a1e97f,rel_tile,sign-off,26.3,,8.8,0,0,4694.6,SIGNOFF PASS at 1.5 GHz (recorded); IR 0.220% VDD 0.212% VSS; 13.50 mW
signoff-tile-1600-2,1a1e97f,rel_tile,sign-off,9.6,,8.8,0,0,4694.6,SIGNOFF PASS at 1.6 GHz (recorded); IR 0.234% VDD 0.225% VSS; 14.36 mW
signoff-block-10,1a1e97f,padauk_rel,sign-off,47.0,,5.8,0,0,5861.7,SIGNOFF PASS at 1.5 GHz (recorded); IR 1.097% VDD 1.214% VSS; 122.9 mW; first attempt stopped by the tile report's path and a second by running out of memory beside three other runs
signoff-block-1600-1,1a1e97f,padauk_rel,sign-off,5.5,,5.8,0,0,5861.7,SIGNOFF PASS at 1.6 GHz (recorded); IR 1.167% VDD 1.291% VSS; 130.7 mW
handoff-3,1a1e97f,both,hand-off and own checks,,,,,,,hand-off views of both levels; flat timing +2.3 ps setup SS at 1.6 GHz and +3.2 ps hold FF; Liberty check failed on prb_out_ready's rise hold arc only (4.84 ps)
release-2,ab7ba61,both,sign-off (both levels both grades),5.5,,5.8,0,0,,make signoff from a clean clone in 59 min 46 s: SIGNOFF PASS in all four configurations; every project check passed but the Liberty check (one arc); the layout equals 1a1e97f's byte for byte; signoff run --release passed in all four
ci-6,11ed25b,both,CI (flow to GDS; 1.6 GHz whole sign-offs),5.5,,5.8,0,0,,.ci/run on a clean clone with an empty home: ci: 19 passed 1 failed (the Liberty check's listed miss) in 39 min 30 s beside the block's 1.5 GHz release run
view-path-1,5417ec0,padauk_rel,ECO stage and Liberty check,-4.78,-6.52,8.01,,0,,uncommitted variant of the hold step: the pad buffer on prb_out_ready's hold path to u_north.out_used[1] made HB1xp67 LVT in place; Liberty check passed at SS and still failed at TT (3.33 and 3.82 ps) and FF (3.45 ps)
view-path-2,5417ec0,padauk_rel,ECO stage and Liberty check,-10.83,,8.01,,,,uncommitted variant: the same pad buffer made HB2xp67 LVT; Liberty check passed; prb_out_ready setup at SS at 1.6 GHz 0.2 ps (the pad buffer is on its setup path too); not kept
view-path-3,417bad4,padauk_rel,ECO stage and Liberty check,-4.78,-6.52,8.01,,0,,"BUFx2 LVT at the OAI22 input of that hold path that its setup path does not pass; Liberty check passed: 121504 arcs, 0 over 3 ps; prb_out_ready setup at SS at 1.6 GHz 12.7 ps; kept"
signoff-block-11,1b01000,padauk_rel,sign-off,47.0,,5.8,0,0,5861.8,SIGNOFF PASS at 1.5 GHz (recorded) on the layout of 417bad4; IR 1.10% VDD 1.21% VSS; 122.9 mW; figures those of signoff-block-10 but the cell area (+0.08 um2)
signoff-block-1600-2,417bad4,padauk_rel,sign-off,5.5,,5.8,0,0,5861.8,SIGNOFF PASS at 1.6 GHz (recorded) on the layout of 417bad4; IR 1.17% VDD 1.29% VSS; 130.7 mW; worst setup prb_in_data[74] to u_north.in_store[74]; prb_out_ready to u_north.out_used[1] now +10.3 ps through the new delay cell
ci-7,17a570f,both,CI (flow to GDS; 1.6 GHz whole sign-offs),5.5,,5.8,0,0,,".ci/run on a clean clone with an empty home, alone on the machine: ci: 20 passed 0 failed in 27 min 19 s; SIGNOFF PASS rel_tile_1600 and padauk_rel_1600; the layout equals that of the recorded sign-offs (same DEF and GDS checksums)"
power-3,91e364e,both,power at TT (benches' activity),,,,,,,"make power on the layout of 417bad4 at the benches' 666.7 ps: traffic tile 13.41 mW, block 121.78 mW; virus tile 13.68 mW, block 123.11 mW; top's own cells 14.53 and 13.65 mW"
release-3,d57969b,both,sign-off (both levels both grades),5.5,,5.8,0,0,,"make signoff from a clean clone in 50 min 21 s, exit 0: SIGNOFF PASS in all four configurations and every project check passing (Liberty check included); the layout equals 417bad4's recorded one byte for byte; signoff run --release passed on all four afterwards"
ci-8,f5b060f,both,CI (flow to GDS; 1.6 GHz whole sign-offs),5.5,,5.8,0,0,,".ci/run on a clean clone with an empty home, alone on the machine: ci: 20 passed 0 failed in 19 min 27 s; SIGNOFF PASS rel_tile_1600 and padauk_rel_1600; same GDS checksums as release-3"
eco-bench-1,16a719b,block,RTL benches (changed RTL),,,,,,,"make eco-bench in 71 s: 40 of 41 runs pass on the changed RTL (patched 1.1 benches 30 of 30, reset check, order bench 9 of 10); cfg_boundary_4 fails (a probe 4 cycles after the edge that samples rst_cfg_n low still waits as under STRICT = 1); on the base RTL the order bench fails all 10 runs"
eco-function-1,16a719b,block,"signoff --only lock,design,bench,mutants",,,,,,,"configuration copy without cfg_boundary_4 in the build folder: mutants 30 of 30 and 20 of 20 caught in 588 s; the draw is release 1.1's and holds no line of the change"
eco-function-2,16a719b,block,"signoff --only lock,design,bench,mutants",,,,,,,"signoff/padauk_rel_eco.toml as committed: ERROR mutants, run test=cfg_boundary_4 fails with no mutant on (the listed miss)"
eco-hand-1,5983584,block,hand mutants of the change,,,,,,,"make eco-hand-mutants: 21 of 21 caught by the order bench (8 strict lookup, 7 write decode, 2 reset, 3 read, 1 ID)"
eco-function-3,afacde4,block,"signoff --only lock,design,bench,mutants",,,,,,,"1.6 GHz configuration copy without cfg_boundary_4: mutants 30 of 30 and 20 of 20 caught in 538 s, the same draw"
spares-1,ab95dc1,rel_tile,sign-off,19.1,,6.4,,0,4769.4,"signoff run rel_tile_1600: FAIL on record only (power 14.791 mW against the recorded 14.356); 312 spares, two flops a cluster; clock tree of 691 buffers against 399"
spares-1,ab95dc1,padauk_rel,ECO stage,-14.26,-168.78,3.72,,,62977,"one-corner sessions of 5_eco at 1.6 GHz: -9.74 ps setup at SS (prb_out_ready to u_north.out_used[1]), +3.71 ps hold at FF"
spares-2,35691dc,rel_tile,sign-off,24.8,,4.4,,0,4685.9,"signoff run rel_tile_1600: FAIL on record only (setup 24.8 ps against the recorded 9.6); 300 spares, one flop a cluster; clock tree of 388 buffers; 14.331 mW"
spares-2,35691dc,padauk_rel,ECO stage,3.23,,9.10,,0,62809,"846 spares; one-corner sessions of 5_eco at 1.6 GHz +3.23 ps setup at SS, +5.43 ps hold at FF; make flat 1600_func +9.4 / +6.0 ps; check-floorplan, scan-check, vt-check and equiv pass; block sign-off not run"
eco-trial-1,1b9b408,padauk_rel,metal change trial (estimated wires),,,,,,,"make eco-trial on a copy of release 1.1's routed block with trial spare clusters: the change as 69 spare cells (16 AO22, 15 BUFx4f, 14 NOR2, 13 NAND2, 5 INV, 5 AO21, 1 clk_cfg SDFH); at 1.6 GHz SS on placement estimates seq_q 76.3 to 32.2 ps, wait_on 37.0 to 31.3 ps, axi_rdata[0] 4.5 to -31.8 ps"
eco-layout-1,before d406316,padauk_rel,metal change (routed and extracted),-35.1,,27.3,,0,,"STRICT beside the write decode: its clk_cfg to clk_core path of about 350 um to the probe lookup missed at 1.6 GHz SS (to wait_on[7]); STRICT moved beside the lookup"
eco-layout-2,aa31252,padauk_rel,metal change (routed and extracted),10.3,,-9.1,,0,,"STRICT beside the probe lookup, its set and keep terms up the east column: 129 nets routed (second attempt clean), 0 cells added, removed or moved; through the change +49.0 ps setup at 1.6 GHz SS, +27.2 ps hold at FF"
eco-layout-3,18e53d0,padauk_rel,metal change (routed and extracted),3.5,,-8.4,,0,,"make eco-layout and eco-check on the trial copy: 130 nets routed with 41,465 held (second attempt clean), 0 cells added, removed or moved, proved equivalent to the patched RTL in 9.4 s; through the change +25.0 ps setup at 1.6 GHz SS, +28.2 ps hold at FF; the hold miss at axi_rdata[7] is the trial copy's own (-8.7 ps)"
eco-frozen-1,5d1a644,padauk_rel_eco_1600,sign-off frozen and equiv,,,,,,,"signoff run --only frozen,equiv on eco-layout-3: frozen PASS (24 of 24, cells_added/removed/resized/moved 0, nets_rerouted 130), equiv PASS (6 of 6), SIGNOFF PARTIAL"
eco-spares-1,18e53d0,padauk_rel,metal change on the spare base of 09:50,-292.6,,-0.9,,0,,"repeaters moved to that base's clusters: 160 nets routed clean, comparison and equivalence pass; setup misses through the change: no clk_cfg spare flop in the band (STRICT 181 um from the lookup), no cluster beside u_regs' write flops, NOR2xp33 and NAND2xp5 too slow for the borrow chain (seq_q -96.6 ps); the base alone -9.5 ps setup, -1.0 ps hold"
eco-layout-4,25765e0,padauk_rel,metal change (routed and extracted),5.7,,-9.2,,0,,"a buffering stage counted as 40 um when a base net is tapped: 127 nets routed (second attempt clean), 70 spares, 0 cells added, removed or moved, equivalent to the patched RTL; through the change +25.5 ps setup at 1.6 GHz SS (axi_rdata[1]), +28.7 ps hold at FF; seq_q +44.9 ps"
eco-spares-2,25765e0,padauk_rel,metal change on the spare base of 09:50,-482.9,,-1.0,,0,,"as eco-spares-1 with the earlier copies: seq_q +2.0 ps, wait_on +12.0 ps; the write decode spread over three end-band clusters (-482.9 ps into STRICT's D), axi_rdata[0] -60.5 ps and [1] -73.1 ps"
eco-frozen-2,25765e0,padauk_rel_eco_1600,sign-off frozen and equiv,,,,,,,"signoff run --only frozen,equiv on eco-layout-4 with the frozen table written from its net list: frozen PASS (24 of 24, cells_added/removed/resized/moved 0, nets_rerouted 127), equiv PASS (6 of 6), SIGNOFF PARTIAL"
eco-layout-5,818fcb8,padauk_rel,metal change (routed and extracted),5.1,,-6.8,,0,,"stand-in kinds for spares: 129 nets routed (third attempt clean), 69 spares (two OAI21 as NOR2) and one added buffer, 0 cells added, removed or moved, equivalent to the patched RTL (planted OA22 fails); through the change +11.4 ps setup at 1.6 GHz SS (axi_arvalid to axi_rdata[1]), +30.5 ps hold at FF; the hold miss at axi_rdata[7] is the trial copy's own"
eco-spares-3,818fcb8,padauk_rel,metal change on the spare base of 09:50,-59.5,,-0.7,,0,,"stand-in kinds: write decode in the two nearest end-band clusters, STRICT's D +462.6 ps, seq_q +2.4 ps, wait_on +10.3 ps; axi_rdata[0] -44.0 ps and [1] -59.5 ps after their AO22 and AO21, from +38.5 and +23.1 ps on that base"
eco-frozen-3,818fcb8,padauk_rel_eco_1600,sign-off frozen and equiv,,,,,,,"signoff run --only frozen,equiv on eco-layout-5 with the frozen table written from its net list: frozen PASS (24 of 24, cells_added/removed/resized/moved 0, nets_rerouted 129), equiv PASS (6 of 6), SIGNOFF PARTIAL"
eco-spares-4,26d9c6f,padauk_rel,metal change on the spare base of 10:23,-96.9,,4.7,,0,,"151 nets routed (second attempt clean), 0 cells added, removed or moved, equivalent; setup misses at 1.6 GHz SS: axi_rdata[0] -96.9 ps (its AO22 26.7 um away), axi_rdata[1] -59.7 ps, wait_on -49.1 ps and seq_q -36.1 ps (STRICT on a clk_cfg spare 178.5 um from the lookup); -50.5 ps at 1.5 GHz; the base alone +9.4 ps setup, +6.0 ps hold"
eco-spares-5,df2456c,padauk_rel,metal change on the spare base of 10:23 (make eco-layout and eco-check),-96.9,,4.7,,0,,"the committed change on the spare base in this build: as eco-spares-4, 151 nets, 0 cells added, removed or moved, equivalent to the patched RTL (planted OA22 fails); eco-check fails on setup at SS at both grades (-96.9 ps at 1.6 GHz, -50.5 ps at 1.5 GHz)"
eco-frozen-4,df2456c,padauk_rel_eco_1600,sign-off frozen and equiv on the spare base,,,,,,,"signoff run --only frozen,equiv on eco-spares-5 with the frozen table from its net list: frozen PASS (24 of 24, cells_added/removed/resized/moved 0, nets_rerouted 151), equiv PASS (6 of 6), SIGNOFF PARTIAL"
eco-bench-2,51351b4,block,RTL benches (changed RTL),,,,,,,"make eco-bench in 38 s with the switch rule at 5 cycles: 40 of 40 runs pass on the changed RTL (patched 1.1 benches 30 of 30, reset check, order bench 9 of 9, boundary runs at B + 4/B + 5 and R + 3 to R + 6); on the base RTL the order bench fails all 9 runs; the planted cfg_boundary run with the rule at 4 cycles fails on the R + 4 probe alone"
eco-hand-2,51351b4,block,hand mutants of the change,,,,,,,"make eco-hand-mutants in 16 s through all 9 order runs: 21 of 21 caught (8 by strict, 13 by registers)"
eco-function-4,51351b4,block,"signoff --only lock,design,bench,mutants",,,,,,,"signoff/padauk_rel_eco.toml as committed, every order run passing with no mutant on: mutants 30 of 30 and 20 of 20 caught in 393 s, the same draw as eco-function-1"
eco-function-5,51351b4,block,"signoff --only lock,design,bench,mutants",,,,,,,"signoff/padauk_rel_eco_1600.toml as committed, every order run passing with no mutant on: mutants 30 of 30 and 20 of 20 caught in 457 s"
signoff-tile-9,35691dc,rel_tile,sign-off,45.2,,4.4,0,0,4685.9,SIGNOFF PASS at 1.5 GHz (recorded) on the spare base's tile (300 spares); IR 0.206% VDD 0.220% VSS; 13.48 mW
signoff-tile-1600-3,35691dc,rel_tile,sign-off,24.8,,4.4,0,0,4685.9,SIGNOFF PASS at 1.6 GHz (recorded) on the spare base's tile (300 spares); IR 0.219% VDD 0.234% VSS; 14.33 mW
spares-3,865448e,padauk_rel,ECO stage,-6.7,,5.8,,,,"revised block plan, first build: clusters of 54 cells by groups of the control units' cells; one-corner sessions of 5_eco at 1.6 GHz -6.7 ps setup at SS (prb_in_valid to u_north.in_used[1]), +5.8 ps hold at FF; the change on it +2.9 ps through it (axi_rdata[0]) and -7.5 ps for the block"
spares-4,755b860,padauk_rel,ECO stage,2.7,,5.9,,0,62908,"revised block plan kept (build 12 of 13): 841 spares in 28 clusters, control units 501 (2.53% of the band); one-corner sessions of 5_eco +2.7 ps setup at SS, +5.9 ps hold at FF at 1.6 GHz, +44.4 / +5.9 ps at 1.5 GHz; flow 5_eco stage -2.93 / +5.25; check-floorplan, scan-check, vt-check, equiv and flat pass and fail on their planted defects; block sign-off not run"
eco-spares-6,755b860,padauk_rel,metal change on the revised spare base (make eco-layout and eco-check),1.0,,7.9,,0,,"74 spares, gates a median 2.2 um from the logic they join; 158 nets routed (second attempt clean), 0 cells added, removed, resized or moved, equivalent to the patched RTL (planted OA22 fails); through the change +4.6 ps setup at 1.6 GHz SS (axi_araddr[8] to axi_rdata[1]), +9.6 ps hold at FF, +51.0 ps at 1.5 GHz; eco-check passes"
eco-frozen-5,dad5648,padauk_rel_eco_1600,sign-off frozen and equiv on the revised spare base,,,,,,,"signoff run --only frozen,equiv on eco-spares-6 with the frozen table from its net list: frozen PASS (24 of 24, cells_added/removed/resized/moved 0, nets_rerouted 158), equiv PASS (6 of 6), SIGNOFF PARTIAL"
handoff-4,1c3f297,both,hand-off and own checks,2.7,,5.9,,,,"release 1.2 base block (metal revision 01) and tile: make liberty-check, scan-check, flat, power; flat +2.7 ps setup SS at 1.6 GHz and +5.9 ps hold FF; Liberty check 0 arcs over 3 ps (block within 0.82 ps driven, tile 0.58 ps); north setup 2.7 ps and south 33.6 ps at 1.6 GHz under the netlist copy; clk_cfg view 349.6 to 372.0 ps at SS; virus 122.89 mW traffic 121.55 mW at TT"
handoff-4-eco,1c3f297,padauk_rel,hand-off and own checks,1.0,,7.9,,,,"release 1.2 metal change's block (metal revision 02): make liberty-check, scan-check, flat with BLOCK_LAYOUT=padauk_rel_eco; flat +1.0 ps setup SS at 1.6 GHz and +7.9 ps hold FF; Liberty check 0 arcs over 3 ps (within 0.83 ps driven); south setup 4.6 ps at 1.6 GHz (axi_araddr[8] through the change's AO21 to u_regs.axi_rdata[1], 29.0 ps under the base); other interfaces 0.2 to 4.4 ps apart from the base through other reference registers; power not run"
signoff-block-1600-3,1c3f297,padauk_rel,sign-off,5.5,,7.5,0,0,6034.2,"SIGNOFF PASS padauk_rel_1600 (recorded) on the revised spare base: worst setup prb_in_valid to u_north.in_used[1], hold prb_in_data[86] to u_north.in_store[182]; IR 1.249% VDD 1.288% VSS; 130.53 mW; clk_core port skew 30.2 of 31.25 ps"
record-block-1,1c3f297,padauk_rel,"signoff --only (recorded groups)",47.2,,7.5,,,6034.2,"padauk_rel with --record --only design,bench,size,slack,power,routing,constrained,exceptions and then placement: every group passed; 122.75 mW; the recorded figures of the spare base at 1.5 GHz"
record-eco-1,1c3f297,padauk_rel_eco,"signoff --only (recorded groups)",46.0,,5.5,,,6034.2,"padauk_rel_eco with --record on the same groups, on the ECO layout of eco-spares-6: every group passed; 122.75 mW"
signoff-eco-1600-1,1c3f297,padauk_rel_eco,sign-off,4.3,,5.5,,,6034.2,"SIGNOFF FAIL padauk_rel_eco_1600 on electrical alone: spare_column0_regswrite_NAND2_1/A and rebuffer7247/A at 0.45 ns (limit 0.32) and _21971_/Y at 23.3 fF (23.04), the change's tap of w_data[0]'s INVxp67 110 um away; frozen 24 of 24 (158 nets rerouted, no cell added, removed or moved), equiv, lvs, drc, mutants and the rest passed"
eco-layout-7,74fef0a,padauk_rel_eco,ECO stage,0.9,,6.0,,0,,"make eco-layout eco-check after the fix: w_data[0] through a spare buffer beside its register; 76 spares, 161 nets, routed clean at the second attempt, equivalent, 0 pins over the slew or load limit (the check failed on eco-spares-6's layout with 3 and 1); 1.6 GHz SS +0.9 ps worst, +3.2 ps through the change; 1.5 GHz +42.6 ps"
signoff-eco-1600-2,74fef0a,padauk_rel_eco,sign-off,5.2,,5.5,0,0,6034.2,"padauk_rel_eco_1600 whole run (recorded) on the fixed ECO layout: electrical, frozen (161 nets, 0 cells added, removed or moved), equiv, drc, lvs, mutants and the rest passed; sdc, exceptions, clocks and constrained stopped with errors when the disk filled (not a design result)"
record-eco-1600-1,9c5ecb1,padauk_rel_eco,"signoff --only sdc,exceptions,clocks,constrained",5.2,,5.5,,,,"the four timing audit groups of padauk_rel_eco_1600 on the same layout, recorded: all passed"
ci-9,74fef0a,both,CI (flow to GDS; 1.6 GHz whole sign-offs),,,,,,,".ci/run on a clean clone: stopped when the disk filled; the flow, tile sign-off and own checks passed (19), the ECO stage, eco-bench and the ECO quick groups failed for want of space, and the block sign-off's timing audit errored; its measured figures equal the record"
release-4,32be3c9,both,sign-off (six configurations),5.5,,7.5,0,0,6034.2,"make signoff from a clean clone in 1 h 40 min, exit 2: SIGNOFF PASS rel_tile, rel_tile_1600, padauk_rel, padauk_rel_1600; padauk_rel_eco and padauk_rel_eco_1600 failed record alone (four figures missing from the clone's record); every own check passed on both block layouts; the three GDS equal the separate runs' byte for byte; signoff run --release passed on both tiles afterwards"
handoff-5-eco,32be3c9,padauk_rel,hand-off and own checks,0.9,,6.0,,,,"release 1.2 metal change's final layout (74fef0a, 161 nets) from release-4's hand-off files: make liberty-check, scan-check, flat with BLOCK_LAYOUT=padauk_rel_eco; flat +0.9 ps setup SS at 1.6 GHz and +6.0 ps hold FF; Liberty check 0 arcs over 3 ps (within 0.83 ps driven); south setup 3.2 ps at 1.6 GHz (axi_araddr[8] through the change's AO21 to u_regs.axi_rdata[1], 30.4 ps under the base); clk_cfg view 353.1 to 375.4 ps at SS (1.8 to 3.4 ps over the base); netlist copy's north hold 6.0 ps against the sign-off's 5.5 ps; power not run"
release-6,9293a8b,both,sign-off (six configurations),5.5,,7.5,0,0,6034.2,"make signoff from a clean clone in 1 h 18 min, exit 0: SIGNOFF PASS in all six configurations (rel_tile, rel_tile_1600, padauk_rel, padauk_rel_1600, padauk_rel_eco, padauk_rel_eco_1600); every own check passed on both block layouts; the three GDS and every sign-off figure equal release-4's"
release-6-bars,9293a8b,both,signoff --release (six configurations),5.5,,7.5,0,0,6034.2,"signoff run --release in release-6's build, one at a time: SIGNOFF PASS in all six; the tiles' first attempts beside the first block run ended in ERROR at routing (rules step timed out at 30 min on an overloaded machine) and were run again alone"
ci-10,6a95968,both,CI (flow to GDS; 1.6 GHz whole sign-offs),5.5,,7.5,0,0,6034.2,".ci/run on a clean clone with an empty HOME, alone on the machine: ci: 23 passed, 0 failed in 22 min 21 s (ECO stage, eco-bench and the ECO quick groups included); SIGNOFF PASS rel_tile_1600 and padauk_rel_1600; the three GDS equal release-6's"
n1-base,3a52fbc,padauk_rel,ECO,,,,,,,"flow's timer on release 1.2's routed block (5_eco), one corner a session, make clock-offsets: north inputs +2.7 ps setup SS (in_used[1] +3.6) and +5.9 ps hold FF at 1.6 GHz; north group -23.1 ps (SS) and -5.2 ps (FF) from the mean of all registers (388.2 and 229.6 ps)"
n1-flow,3a52fbc,padauk_rel,ECO,,,,,,,"scratch copy of release 1.2's block with the north chain on clkbuf_4_1__f_clk_core and its delay cells removed, two clock nets routed again: prb_in_valid to in_used[1] +33.5 ps setup SS, north hold -25.4 ps FF; reconvergence pessimism 0.0 ps with 193 ps of shared clock path"
n1-signoff,3a52fbc,padauk_rel,sign-off (timing group),,,,,,,"signoff run --only timing (padauk_rel_1600) on the n1 scratch layout: +35.5 ps setup SS, hold -24.3 ps FF on the north inputs; reconvergence pessimism 0.0 ps; neither timer credits the common path of an input's reference register"
trial-1,08da346,padauk_rel,ECO,,,,,,,"branches from the nearest trunk buffer tuned to the band's mean over both corners, release 1.2's hold repair (T1): north group -7.7 / +4.7 ps (SS / FF); north inputs -14.9 ps setup SS, +3.2 ps hold FF; 255 hold cells on north inputs"
trial-2,08da346,padauk_rel,ECO,,,,,,,"T1 with the north inputs' hold left to the hold stage's own rule (T2): north -6.2 / +5.7 ps; -3.8 ps setup, -4.4 ps hold; 205 cells"
trial-3,d25a588,padauk_rel,ECO,,,,,,,"T2 with the branches tuned at FF (T3): north -23.2 / -4.9 ps; +6.0 ps setup, -3.2 ps hold; 191 cells"
trial-4,d25a588,padauk_rel,ECO,,,,,,,"release 1.2's clock with T2's hold stage (T4): north -23.2 / -5.3 ps; -20.6 ps setup, -1.9 ps hold; 232 cells"
trial-5,d25a588,padauk_rel,ECO,,,,,,,"T3's tuning, north tree of BUFx4 and BUFx6f (X_NORTH_BUFS), release 1.2's hold repair (X_NORTH_HOLD) (T5): north -11.1 / -0.6 ps; +6.1 ps setup, +4.0 ps hold; 159 cells; sign-off timing group +3.3 ps setup SS, +6.5 ps hold FF"
trial-6,d25a588,padauk_rel,ECO,,,,,,,"T3's clock with release 1.2's hold repair (T6): north -23.2 / -4.9 ps; -0.2 ps setup, +3.3 ps hold; 200 cells"
trial-7,d25a588,padauk_rel,ECO,,,,,,,"T5's clock, the hold stage's rule on the handshake inputs only (T7): north -10.9 / -0.6 ps; -23.2 ps setup, -10.9 ps hold; 160 cells"
trial-8,d25a588,padauk_rel,ECO,,,,,,,"north tree of BUFx4 only with T7's hold (T8): north +6.8 / +11.0 ps; -38.8 ps setup, -4.0 ps hold; 232 cells"
trial-9,d25a588+,padauk_rel,ECO,,,,,,,"T8's tree tuned within 6 ps at FF (tap one level up), release 1.2's hold repair (T9): north -15.0 / -0.3 ps; -12.2 ps setup, +11.6 ps hold; 213 cells; none kept, release 1.2's base stays"
power-4,dc7a233,both,power at TT (benches' activity),,,,,,,"make power on release 1.2's tile and base block (the layouts of release-6, hand-off files of the same build) at the benches' 666.7 ps: traffic tile 13.38 mW, block 121.55 mW; virus tile 13.66 mW, block 122.89 mW; top's own cells 14.53 and 13.64 mW"
power-4-eco,dc7a233,both,power at TT (benches' activity),,,,,,,"make power BLOCK_LAYOUT=padauk_rel_eco on release 1.2's metal change's block, in the change's copy of the block bench: traffic 121.56 mW, virus 122.89 mW; top's own cells 14.54 and 13.645 mW; 4 min 44 s with its hand-off"
release-7,3a52fbc,both,sign-off (six configurations),5.5,,7.5,0,0,6034.2,"make signoff from a clean clone in 1 h 14 min, exit 0: SIGNOFF PASS in all six configurations; every own check passed on both block layouts; the three GDS and every sign-off figure equal release-6's (release 1.3 keeps release 1.2's layouts)"
release-7-bars,258cbc1,both,signoff --release (six configurations),5.5,,7.5,0,0,6034.2,"signoff run --release in release-7's build (clone at 258cbc1, layouts of 3a52fbc), one at a time and alone: SIGNOFF PASS in all six (tiles 4 min 15 s and 4 min 33 s, blocks 15 min 47 s to 16 min 25 s)"
ci-11,d2b5717,both,CI (flow to GDS; 1.6 GHz whole sign-offs),5.5,,7.5,0,0,6034.2,".ci/run on a clean clone with an empty HOME, alone on the machine: ci: 23 passed, 0 failed in 23 min 27 s; SIGNOFF PASS rel_tile_1600 and padauk_rel_1600; the three GDS equal release-7's"
t1,4c98a32,padauk_rel,detailed route (stopped),,,,0,1712,,"repaired RTL with release 1.3's flow: the tile's pin placement moved 3347 of the block's ports; 1712 router violations left in the east strip beside the band; tile +2.4 ps setup at the routed stage (flow's timer)"
t2,23a4e47,padauk_rel,global route (stopped),-37.6,-1030.4,,,,,"pins of both levels from release 1.3's lists, no placement pass without pins: the register block's read data went to the band (-153.9 ps at clk_cfg after the tree, flow's timer)"
t2b,23a4e47,padauk_rel,global route (failed),,,,overflow,,,"first placement pass without pins back (+50.1 ps on the read data after placement); GRT-0116, up to 137% near (122.0, 255.4) um: 163 and 115 group table cells in the port columns beside tiles 3 and 4"
t2c,24e55e9,padauk_rel,routed (--only slack 1600),3.7,,3.0,0,0,,"soft blockages in the port columns beside tiles 3 and 4: 0 router violations; sign-off slack at 1.6 GHz +3.7 ps setup (rel_req_valid[4] to tile 4), +3.0 ps hold; tile +22.7 / +3.4 ps; the metal change first not equivalent (busy term), then -19.8 and -8.3 ps at 1.6 GHz"
t3,9491cae,padauk_rel,routed (--only slack 1600),-12.7,,3.9,0,0,,"shared bump array merged, placer on M2 to M7: north inputs -12.7 ps (view cell on the path), part_mask into the switch logic -10.5 ps, rel_req_valid[5] -5.8 ps"
t4,0955c3d,padauk_rel,routed (--only slack 1600),-3.3,,1.8,0,0,,"PART_MASK core register, tap buffers, conditional view cell: north -3.3 ps with the view cell (28.2 ps) on the path"
t4b,0955c3d,padauk_rel,routed (--only slack 1600),-2.1,,1.8,0,0,,"no view cell: prb_in_valid to u_north.in_wr -2.1 ps under 50 ps of hold cells, 18.7 ps of hold at FF"
t4c,e379b70,padauk_rel,routed (--only slack 1600),7.4,,1.8,0,0,,"setup recovery rounds run by hand on t4b: 5 hold cells removed, 6 made SLVT; metal change: -96.7 ps (base's taken read at the west column), then -24.1 ps (base paths loaded), then -6.0 ps (axi_rdata[1])"
t5,9735bb6,padauk_rel,routed (--only slack 1600),-133.6,,3.8,0,0,,"40 ps change margin at the change's four registers from placement on: the status registers drawn to the register port (u_link_5.err[1] to u_status.tile_flags[11] -133.6 ps); the change itself +18.3 ps at 1.6 GHz"
t6,a35c077,padauk_rel,global route (failed),,,,overflow,,,"margin from the tree on, a second spare cluster for the mask switch: the band's tree 40 ps deeper, 349 hold buffers after the tree, GRT-0116 up to 200% near (6.8, 445.7) um"
t7,a7d2437,padauk_rel,routed (--only slack 1600),-0.4,,2.0,0,0,,"one mask cluster of the units' mix: routed with 0 violations, spares 2.55% of the band; the LVT view cell left prb_out_ready to u_north.out_used[1] at -0.4 ps"
so_ir_3,6fc84df,padauk_rel,sign-off ir (--only ir 1600),,,,0,0,,"release 1.3's RTL laid out with the shared bump array (checkerboard of 3 x 12 sites, M9 straps alternating every 3.125 um): 0.953% VDD, 0.958% VSS at 1x virus power at 1.6 GHz; with the tile 1.466% and 1.490% at 1.25x (make ir-sum)"
so_ir_4,6fc84df,padauk_rel,sign-off ir (--only ir 1500),,,,0,0,,"the same layout at 1.5 GHz: 0.897% VDD, 0.901% VSS at 1x; 1.378% and 1.401% at 1.25x with the tile"
release-8,63ccd31,both,sign-off (six configurations),2.8,,2.0,0,0,5935.9,"make signoff on a clean clone, 8 threads, benches locked at release 1.3's (lock PASS): rel_tile and rel_tile_1600 FAIL on record only; padauk_rel FAIL on electrical (21 scan_en SE pins, worst 0.696 ns), record and levels; padauk_rel_1600 and the ECO configurations in the run record; own checks: flat -0.1 ps at 1.6 GHz, liberty-check (prb_out_ready hold 3.05 to 6.10 ps pessimistic) and eco-check (-26.3 ps on base paths at 1.6 GHz) fail, the others pass"
record-1,63ccd31,rel_tile,signoff --only ... --record,39.4,,3.4,,,4844.2,"release-8's tile layout: bench, size, power, slack, constrained, exceptions, routing, design and then placement with --record; 13 and 3 figures written to runs/signoff.csv"
record-2,63ccd31,rel_tile,signoff --only ... --record (1.6 GHz),22.7,,3.4,,,4844.2,"the same for rel_tile_1600"
record-3,63ccd31,padauk_rel,signoff --only ... --record (1.6 GHz),2.8,,2.0,,,5935.9,"release-8's base block for padauk_rel_1600: placement, bench, size, power, slack, constrained, exceptions, routing and design with --record; slack 36 of 36 items passed"
record-4,63ccd31,padauk_rel,signoff --only ... --record (1.5 GHz),39.6,,2.0,,,5935.9,"release-8's base block for padauk_rel: placement, bench, size, power, slack, constrained, exceptions, routing and design with --record"
frozen-1,037ce51,padauk_rel_eco,signoff --only frozen,,,,,,,"release-8's metal change layout with the frozen except list regenerated from its net list (88 nets, 176 rerouted at most): frozen 24 of 24 items passed; in release-8 itself, with release 1.2's list, frozen failed on the change's own wires"
t8,77ecab0,padauk_rel,route (stopped),-206.4,-8120.4,-71.8,,0,,"from release-8's placement: one more north delay cell asked of the tree stage's rounds as an offset changed the tiles' delay buffers and the tree's repair (-194.8 ps after the tree); stopped after routing, by the flow's timer"
t8b,0406313 (side branch),padauk_rel,ECO stage (stopped),-19.4,-223.6,-76.1,,,,"the north delay cell added once the tree stage's rounds were done: tiles' buffers unchanged, but the tree's repair took another way (-337.3 ps after the tree, -19.4 ps at global route, the flow's timer); the ECO stage's slew step stopped on a held spare flop's scan net"
t9,4d79781,padauk_rel,signoff --only slack (1.6 GHz),-6.2,,-1.0,,0,,"from release-8's 4_route: a BUFx4 before the north chain's head after routing (north group +24.3 ps at SS) and scan_en nets split to 12 loads within 50 um; 13 buffers in the channel between tiles 5 and 6, three link legs rerouted round them (slews 0.47 and 0.39 ns)"
t10,8d91709,padauk_rel,signoff --only clocks electrical slack (1.6 GHz),4.6,,2.0,,0,,"north_chain_0 a BUFx6f in place of the delay buffer, scan_en split to 16 loads within 80 um (10 buffers); clocks 16 of 16 and slack 36 of 36 passed, one slew buffer's input 0.322 ns (its net routed 279 um for 60)"
t11,34dc7e0,padauk_rel,signoff --only electrical slack (1.6 GHz),,,-0.06,,0,,"slew buffers a third of the way from their drivers: 5 pins over the slew limit (0.529 ns) and u_north.out_used[1] hold -0.06 ps; not kept"
t12,63e81c2,padauk_rel,signoff --only clocks electrical slack (both grades),4.6,,2.0,,0,,"t10's block and the ECO stage's last slew step (the 279 um net routed in 62.5 um): electrical 13 of 13, slack 36 of 36 and clocks 16 of 16 passed; the flow's timer read -0.8 ps hold on prb_out_ready to u_north.out_used[1]"
t13,60069e7,padauk_rel,hold swap on t12's block,,,0.9,,0,,"the hold swap tried on t12's block, after the slew step (out of the flow's order); not the release's"
t14,60069e7,padauk_rel,signoff --only clocks electrical slack (both grades),4.6,,2.1,,0,,"t10's block with the hold swap and the slew step in the flow's order: electrical and slack passed at both grades, clocks 16 of 16 at 1.6 GHz; setup +36.2 ps at 1.5 GHz; metal change: make eco-check passed (base paths +6.8 ps at 1.6 GHz by the flow's timer, through the change +32.6 ps), its floorplan check passed"
record-5,60069e7,padauk_rel_eco,signoff --only ... --record (1.5 GHz),36.1,,2.1,,,5936.5,"t14's metal change block: placement, bench, size, slack, constrained, exceptions, routing, design, electrical, frozen and goals with --record; 16 figures written; power stopped on a missing tile report and was recorded apart"
record-6,60069e7,padauk_rel_eco,signoff --only ... --record (1.6 GHz),4.5,,2.1,,,5936.5,"the same for padauk_rel_eco_1600"
release-9,55a8b1a,both levels,make signoff (6 configurations),,,,,0,,"make signoff on a fresh clone, 8 threads, empty HOME, 2 h 4 min: SIGNOFF PASS in all six configurations, every own check passed on both block layouts; tile GDS and block 4_route byte for byte release-8's, block and metal change final.def byte for byte t14's; setup +39.4/+22.7 ps (tile), +36.2/+4.6 ps (block), +36.1/+4.5 ps (ECO) at 1.5/1.6 GHz, hold +3.4/+2.1/+2.1 ps; IR sums at 1.25x 1.42/1.43% and 1.51/1.52%"
release-9-bars,55a8b1a,rel_tile,signoff --release (both grades),39.4,,3.4,,0,,"release-9's build: rel_tile and rel_tile_1600 SIGNOFF PASS, 28 passed"
release-9-bars,55a8b1a,padauk_rel,signoff --release (1.6 GHz),4.6,,2.1,,0,,"release-9's build: padauk_rel_1600 SIGNOFF PASS, 30 passed; padauk_rel's still running when recorded, the metal change's two not run"
l1,491c916,padauk_rel,"ECO stage's SLVT twins to 8 ps (flow's timer, 1.6 GHz)",4.6,,,,,,"release-9's block after the slew step: 26 LVT cells on paths under 8 ps at SS given their SLVT twins, 4 given back for hold; every north path +8.0 ps or more but prb_out_ready to u_north.out_rd[0] (+4.60 ps, no LVT cell on it)"
l2,491c916,padauk_rel,signoff --only clocks electrical slack (1.6 GHz),10.6,,1.8,,0,,"l1 and u_north.out_rd[0] on clknet_leaf_5_north_feed: clocks 16 of 16, electrical 13 of 13, slack 36 of 36 passed, port register skew 27.05 ps; the budgets' reference registers changed at SS and FF and the north inputs' hold fell by about 2 ps (u_north.in_store[178] +1.8 ps); metal change's block (slack only) +6.6 ps setup, +2.1 ps hold"
l3,0c463cf,padauk_rel,signoff --only slack (1.6 GHz),12.0,,1.8,,0,,"SLVT twins to 12 ps (111 cells, 24 given back) and the leaf step (u_north.out_rd[0] to leaf 5, u_north.out_rd[7] to leaf 10); metal change's block +8.0 ps setup, +2.1 ps hold; the release's ECO stage (b63507a), whose layouts are byte for byte these"
l4,b63507a,padauk_rel,signoff --only slack (1.6 GHz),8.8,,2.0,,0,,"release-10's block and runs/l4/hold_ends.tcl: u_north.out_used[1] and u_north.in_store[178] made SDFHx4 LVT for the hold paths under 0.5 ps at FF (flow's timer); metal change's block +4.8 ps setup, +2.1 ps hold; not kept"
release-10,b63507a,both levels,make signoff (6 configurations),,,,,0,,"make signoff on a fresh clone, 8 threads, empty HOME, 2 h 35 min (trial runs beside it for part of the time): SIGNOFF PASS in all six configurations, every own check passed on both block layouts; tile GDS and block 4_route byte for byte release-9's, block and metal change final.def byte for byte l3's; setup +39.4/+22.7 ps (tile), +40.0/+12.0 ps (block), +35.9/+8.0 ps (ECO) at 1.5/1.6 GHz, hold +3.4/+1.8/+2.1 ps; IR sums at 1.25x 1.42/1.43% and 1.51/1.52%"
release-10-bars,b63507a,both levels,signoff --release (5 configurations),,,,,0,,"release-10's build, each configuration with its own --out: rel_tile and rel_tile_1600 SIGNOFF PASS (28 passed), padauk_rel and padauk_rel_1600 SIGNOFF PASS (30 passed), padauk_rel_eco_1600 SIGNOFF PASS (31 passed) when run alone again after its first run was stopped for want of memory (22 checks passed, none failed); padauk_rel_eco not run"
h0,2338b33,padauk_rel,make flat and make eco-check (corrected checks),,,-0.004,,,,"release-10's layouts with the checks that judge the timer's exact slacks: make flat BLOCK_LAYOUT=padauk_rel_eco and make eco-check fail on hold -0.00397 ps at FF (prb_out_ready to u_north.out_used[1]); the base block's make flat passes at +0.140 ps"
h1,40ba6ab,padauk_rel,signoff --only slack (1.6 GHz),8.7,,2.1,,0,,"release-10's block and runs/h1/hold_trim_reroute.tcl: seven INV, OAI21 and OAI22 gates made weaker on the north hold paths under 1.5 ps at FF and their nets routed again; flow's timer hold +0.34 ps (base) and +1.23 ps (metal change); the router pass moved the sign-off's budget reference register at SS and the base block's setup from +12.0 to +8.7 ps (metal change +8.9 ps); not kept"
h2,40ba6ab,padauk_rel,signoff --only slack (1.6 GHz),12.0,,1.8,,0,,"release-10's block and the ECO stage's hold trim: the OAI21 before u_north.out_used[1] made OAI21xp33, pins held, no wire routed again; flow's timer hold +0.37 ps (base) and +0.23 ps (metal change), make flat on both layouts and make eco-check pass; metal change +8.0 ps setup, +2.1 ps hold; the release's ECO stage (40ba6ab)"
release-11,40ba6ab,both levels,make signoff (6 configurations),,,,,0,,"make signoff on a fresh clone, 8 threads, empty HOME, 2 h 16 min: SIGNOFF PASS in all six configurations, every own check passed on both block layouts (the flat timing and make eco-check judging the timer's exact slacks: hold +0.37 ps base, +0.23 ps metal change); tile GDS and block 4_route byte for byte release-10's, block 5_eco.def and metal change final.def byte for byte h2's; every sign-off figure release-10's but virus power in the sixth significant figure; setup +39.4/+22.7 ps (tile), +40.0/+12.0 ps (block), +35.9/+8.0 ps (ECO) at 1.5/1.6 GHz, hold +3.4/+1.8/+2.1 ps; IR sums at 1.25x 1.42/1.43% and 1.51/1.52%"
release-11-bars,40ba6ab,both levels,signoff --release (6 configurations),,,,,0,,"release-11's build, each configuration with its own --out, the blocks two at a time: SIGNOFF PASS in all six (rel_tile and rel_tile_1600 28 passed, padauk_rel and padauk_rel_1600 30, padauk_rel_eco and padauk_rel_eco_1600 31)"
