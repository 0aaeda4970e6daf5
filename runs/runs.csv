run,date,rtl commit,stage reached,setup WNS ps,setup TNS ns,hold WNS ps,overflow,DRC,cells,cell area um2,utilization %,notes
synth-20slots,2026-12-19,1335fb9 (NUM_SLOTS 20),synthesis,-239 (no wires),-2.1,+9.8 (no wires),,,48889,6345.9,,first full synthesis; slack after repair_design on the netlist with ideal clocks
synth-18slots,2026-12-19,1335fb9,synthesis,,,,,,47570,,,NUM_SLOTS set to 18 to come nearest 47000
synth-18slots-fixed,2026-12-20,d9c7067,synthesis,-40 (no wires),-1.6,,,,48459,6182.9,,counter and direction-sum paths moved out of the cycle
place-1,2026-12-20,d9c7067,detailed placement,-28.7,-1.46,,0,,51289,7064.7,43.9,outline 130.0 x 208.2 um; SLVT 7.1%; IR estimate VDD 1.19% VSS 1.41%
gpl-scan,2026-12-20,7e5e2e8,global placement and scan stitch,-104.7 (global placement),,,,,50349,7583.2,43.6,CI path: early sign-off PASS on the stitched database; 16 chains (15 x 476/477 clk + 63 reg_clk); scan shift simulation 16/16
place-2,2026-12-20,7e5e2e8 (flow e4467d9),detailed placement,-5.3,-0.16,,0,,50492,7041.4,43.8,scan chains stitched; SLVT 6.0%; IR estimate VDD 1.22% VSS 1.45%
cts-trial,2026-12-20,d9c7067,clock tree (trial),-64.0,-11.58,+12.6 (FF),,,,,45,place-1 copy; 847 hold buffers; clk insertion 237 to 316 ps at SS
route-trial,2026-12-20,d9c7067,detailed route (trial),-105.7 (estimated),,-55.6 (FF),0,0,,,,tree database without timing repair or hold buffers; 37 min 44 s at 8 threads
cts-1,2026-12-20,7e5e2e8 (place-2 copy),clock tree (stopped),-129.8 (after 4 skew rounds),-8.9,,,,,,,first-draft tree with clusters 30/80 and macros a level up; slot gate enables held by port registers; stopped before repair
cts-3,2026-12-20,7e5e2e8 (place-2 copy),clock tree (stopped in hold repair),+0.3,0,-32.7 (slow; scan_en free),,,,,,gated branches rebuilt and balanced; 4 skew rounds; hold repair stalled on scan hops after about 1300 buffers
cts-5,2026-12-20,7e5e2e8 (place-2 copy),clock tree,+1.75,0,+11.4 (FF),,,54197,7494,45,2 skew rounds; 175 skew + 49 balance buffers; 2706 scan-hop and 125 hold buffers; shift hold +29.5/+13.8 ps; records runs/cts-1.rst
route-1,2026-12-20,7e5e2e8 (place-2 copy),detailed route and GDS,-32.4 (extracted),-6.06,+8.1 (FF),0,0,54343,7373.6,45.0,global route 17.9% usage; bounded repair after global route 6 min; detailed route 41.8 min at 8 threads; signoff timing equals the flow's extraction; records runs/route-1.rst
signoff-1,2026-12-20,7e5e2e8 netlists (bench of 802d0e4),sign-off run,-32.4,-6.06,met,0,0,54343,7373.6,45.0,fail: slack (setup func SS) electrical (slew FF 0.339 ns) clocks (clock slew TT 81.8 ps) crossings gatesim (stale netlists); pass: drc lvs routing ir (0.97/1.17%) equiv and the rest; records runs/signoff-1.rst
place-3,2026-12-20,802d0e4,detailed route (database lost),-11.1 (global route),-1.01,+10.2 (FF),0,0,,12522 (with macros),45,outline of growth 1.5 (131.9 x 211.1 um); growth 1.21 after the tree; route.tcl edited during the run; records runs/place-3.rst
route-2,2026-12-20,802d0e4 (flow 0844467),detailed route and GDS,-4.1 (extracted),-0.015,+2.3 (FF),0,0,57645,12549 (with macros),50.7,outline 124.3 x 199.0 um at growth 1.25; detailed route 63 min at 6 threads; records runs/route-2.rst
signoff-2,2026-12-20,802d0e4 (flow 0844467),sign-off run in three parts,-4.1,-0.015,+2.3,0,0,57645,7739.4 (cells),50.7,fail: slack (setup func SS); pass: every other check; IR 0.92/0.99%; records runs/signoff-2.rst
mutants-3,2026-12-20,802d0e4 (bench with the counters run),mutant check,,,,,,,,,28 of 30 and 18 of 20 as before; survivors 14 16 95 104; 16 caught only by +test=counters (not a signed-off run); 95 and 104 proved equivalent on one slot; 14 bounded proof undecided (no difference to half-cycle step 22 with every input free); records runs/mutants-3.rst
route-3,2026-12-20,802d0e4 (flow 8e06b76 then the ECO commits),detailed route and ECO,+5.04 (extracted; -4.14 before the ECO),0,+2.3 (FF),0,0,57645,7739.4 (cells),50.7,rebuild of route-2 on a new machine at 8 threads gave the same figures in under an hour; ECO of 8 LVT to SLVT swaps chosen in one session and made by odb in another; records runs/route-3.rst
signoff-3a,2026-12-20,802d0e4 (ECO in one session),sign-off run (stopped),,,,,,,,,routing and lvs failed on 24 open nets: the incremental global-route session of the ECO deleted the wires of every net on a swapped cell; records runs/route-3.rst and runs/signoff-3.rst
signoff-3b,2026-12-20,802d0e4 (ECO in two sessions),make signoff,+5.04,0,+2.3 (FF),0,0,57645,7739.4 (cells),50.7,SIGNOFF FAIL only because nothing failed under the pending slack row; row removed; records runs/signoff-3.rst
signoff-3c,2026-12-20,802d0e4 (flow 73eb71a; clean clone),make signoff,+5.08 (-5.50 before the ECO),0,+3.2 (FF),0,0,57641,7738.8 (cells),50.7,SIGNOFF PASS; the clone's folder changed wire names in the netlist and so the routing; records runs/signoff-3.rst
signoff-3d,2026-12-20,802d0e4 (flow 36859fc; clean clone),make signoff,+5.04 (-4.14 before the ECO),0,+2.3 (FF),0,0,57645,7739.4 (cells),50.7,SIGNOFF PASS and every own check passed; synthesis independent of the checkout folder; the README's figures; records runs/signoff-3.rst
ir-feeds-1,2026-12-20,802d0e4 (flow 36859fc),power and ir with point feeds,,,,,,57645,,50.7,every M9 pin fed at points 50 um apart: VDD 2.85% VSS 3.55%; bumps 50 um apart per rail: 6.64% and 6.70% (0.92% and 0.99% with the pins fed along their length); integration notes ask the top to join each pin along its length; records runs/ir-feeds-1.rst
clock-gates-1,2026-12-20,802d0e4 (database of signoff-3d),clock-gate report at SS and FF,,,,,,57645,,50.7,31 gates; worst gating setup 25.4 ps at SS (slot 13) and 8 slot enables plus filter group 7 under 5% of the period; hold 161.4 ps SS and 88.2 ps FF; records runs/clock-gates-1.rst
grid-1,2026-12-20,802d0e4 (database of signoff-3d with M8 and M9 replaced),power and ir with bumps,,,,,,57645,,50.7,M8 and M9 2.0 um every 6.0 um: 16 um bumps 50 um apart 1.50% VDD and 1.47% VSS (2.14% and 3.64% on the old grid); one point a bump 2.67% and 3.04%; grid and drc groups pass on the copy; records runs/grid-1.rst
enable-1,2026-12-20,6b53012 (slot enables from slot flops),clock tree,+10.4,,+7.1 (FF),,,,,,bench 16 of 16; mutants 28/30 and 18/20; worst slot gating setup +6.5 -> +139.7 ps at the tree; filter gates left thin (21.8 ps); records runs/enable-1.rst
setup-1,2026-12-20,615605c (early lookup compares),detailed route (ECO stopped),-30.19 (extracted; before the ECO),-0.814,-0.33 (FF),0,0,57819,,,tag read address +60.9 ps; link update in T now misses; ECO stopped on the hold miss; change reverted in 59e416d; records runs/setup-1.rst
scan-restitch-1,2026-12-20,802d0e4 (flow bd190c7),finish (shift hold not routed),-13.16 (extracted; +5.99 after 10 ECO swaps),-0.240,+10.02 (FF),0,0,,,,chains restitched after the tree: scan-hop buffers 2902 -> 383; SI pins under the hold margin 1638 -> 237; chain wire +16%; scan shift simulation 16/16; records runs/scan-restitch-1.rst
merged-1,2026-12-20,2b1f93a (all changes with the early compares),clock tree (stopped),-35.3,,,,,,,,clean clone at 12 threads; 1109 endpoints failing on the link flops after the tree repair; early compares reverted; records runs/setup-1.rst
views-1,2026-12-20,802d0e4 (database of signoff-3d),timing-model check at SS and FF,,,,,,,,,models written without any input driver; 306 (SS) and 284 (FF) differences over 5 ps all from four listed causes; release-bar sign-off on the old views SIGNOFF PASS at -j 4; records runs/views-1.rst
merged-2,2026-12-20,59e416d (enables; early compares reverted),detailed route and ECO,-21.35 (extracted; -20.30 after 150 swaps),-0.873,+9.26 (FF),0,0,,12383 (with macros),50,clean clone at 12 threads; first repair after global route -7.41 then -41.62 after its legalization; link update in T with SLVT cells; ir-bumps on it 1.51% and 1.47%; records runs/route-4.rst
cand-b,2026-12-20,01dc218 (merged-2 with the second repair),detailed route (stopped),-11.86 (global route),-0.113,+15.00 (FF),,,,,,second repair after the legalization took global-route setup from -41.62 to -11.86; stopped in detailed routing to free the machine; records runs/route-4.rst
signoff-4,2026-12-20,802d0e4 (flow 01dc218; views 514506b),make signoff,+9.41 (+1.70 before the ECO),0,+2.4 (TT),0,0,55084,7553.5 (cells),50.0,SIGNOFF FAIL on clocks (port skew 94.3 ps of 3 chain heads; clock slew 61.2 ps) and electrical (slew 320.6 ps on one net); 27 passed; ir-bumps 1.50% and 1.47%; scan-hop buffers 383; records runs/route-4.rst and runs/signoff-4.rst
trial-a,2026-12-21,802d0e4 (flow of 0643133 without the fanout limit),make signoff (own checks too),+0.84 (-6.10 before the ECO),0,+4.1 (FF),0,0,55133,7555.1 (cells),50.0,SIGNOFF FAIL on clock slew 63.9 ps (TT) and data slew 345.1 ps (FF); port skew 42.4 ps passes; own checks all pass; records runs/closure-1.rst
trial-b,2026-12-21,802d0e4 (flow of 0643133),make views; sign-off run,+5.53 (-13.68 before the ECO),0,+5.0 (FF),0,0,55351,7605.1 (cells),50.2,fanout limit 64 at route (200 buffers on 39 nets); only the three stale pending rows failed; the release build; records runs/closure-1.rst
signoff-5,2026-12-21,802d0e4 (flow 0643133; views 453a4ea),make signoff,+5.5 (-13.7 before the ECO),0,+5.0 (FF),0,0,55351,7605.1 (cells),50.2,SIGNOFF PASS 29 passed; every own check passed; port skew 42.0 ps; clock slew 47.3 ps; ir-bumps 1.50% and 1.47%; 411 scan-hop buffers; records runs/signoff-5.rst
trial-c,2026-12-21,802d0e4 (flow of 70960c7: leaves split),make views; sign-off run,+6.58 (+4.25 before the ECO),0,+2.2 (TT),0,0,55405,7611.4 (cells),50.2,from an empty build folder; only the three stale pending rows failed; clock slew 48.0 ps; port skew 46.6 ps; not the release build; records runs/closure-1.rst
release-1,2026-12-21,802d0e4 (release commit 26639bc),make release,+5.5 (-13.7 before the ECO),0,+5.0 (FF),0,0,55351,7605.1 (cells),50.2,from an empty build folder in a clean clone at eight threads; SIGNOFF PASS with --release 30 passed (record 19 of 19); every own check and both bad-input cases passed; views equal to the committed ones; records runs/release-1.rst
trial-d,2026-12-21,ec3a95f (flow of release 1.0),make signoff (record not kept),+6.69 (+2.12 before the ECO),0,+9.1 (FF),0,0,56506,7686.6 (cells),50.5,link sets read in S; early lookup compares; precomputed gate enables; from an empty build folder; SIGNOFF FAIL on clock-pin slew only (65.2 ps at TT on one upsized leaf); gating setup 126.9 ps at SS; records runs/closure-2.rst
trial-e,2026-12-21,ec3a95f (cts stage of 70960c7: every leaf over 45 ps split),global route (stopped),-30.26 after the tree,-14.2,,,,,,,stopped in the repair after global route at -70.7 ps; records runs/closure-2.rst
trial-g,2026-12-21,ec3a95f (leaves over 50 ps split),make views,+8.79 (-21.63 before the ECO; 12 swaps),0,+3.1 (FF),0,0,,,,7 leaves split; stages up to placement from trial-d; not signed off; records runs/closure-2.rst
trial-f,2026-12-21,ec3a95f (flow of 3d07dc8: leaves over 60 ps split),make views,+8.08 before the ECO; no swap,0,+4.5 (FF),0,0,56490,7685.6 (cells),50.5,3 leaves split and 14 upsized; stages up to placement from trial-d; the build of signoff-6; records runs/closure-2.rst
signoff-6,2026-12-21,ec3a95f (flow 3d07dc8; views 87b5068),make signoff,+8.1 (no ECO swap),0,+4.5 (FF),0,0,56490,7685.6 (cells),50.5,SIGNOFF PASS 29 passed; every own check passed; port skew 17.0 ps; clock slew 52.8 ps; ir-bumps 1.52% and 1.47%; gating setup 106.1 ps; 296 scan-hop buffers; records runs/signoff-6.rst
release-2,2026-12-21,ec3a95f (release commit 349bdac),make release,+8.1 (no ECO swap),0,+4.5 (FF),0,0,56490,7685.6 (cells),50.5,every stage built in one clean clone from an empty build folder at eight threads; SIGNOFF PASS with --release 30 passed (record 19 of 19); every own check and the bad-input cases passed; views equal to the committed ones; records runs/release-2.rst
keepout-gp,2026-12-21,ec3a95f (flow of 2675a75),global placement,,,,,,,,,the global placement of release 1.1's flow left place9450 1.2 um inside the keep-out and two cells 0.09 um over its edge although its hard blockage was read; records runs/keepout-1.rst
build-1.2,2026-12-21,ec3a95f (flow of 21d08df; views of 77f70e9),make views,+8.08 before the ECO; no swap,0,+4.5 (FF),0,0,56490,7685.6 (cells),50.5,every stage from an empty build folder at eight threads; 3 cells moved out of the keep-out after global placement; stages equal to release 1.1's from the tree on; records runs/views-2.rst
signoff-7,2026-12-21,ec3a95f (flow and views of 77f70e9),make signoff,+8.1 (no ECO swap),0,+4.5 (FF),0,0,56490,7685.6 (cells),50.5,SIGNOFF PASS 29 passed; every own check passed; record equal to release 1.1's; abstract open over the keep-out; early timing models; records runs/signoff-7.rst
release-3 (stopped),2026-12-21,ec3a95f (release commit c0108f7),cts (stopped in route),,,,,,,,,make release NUM_THREADS=8 from an empty build folder in a clean clone; stopped in the route stage to time CI alone; stages to then: global_place 639 s; place 491 s; cts 1611 s; to be run again whole
build-2,2026-12-22,21301ef (RTL flow and views of release 1.2),make views,+8.08 before the ECO; no swap,0,+4.48 (FF),0,0,56490,7685.6 (cells),50.5,every stage from an empty build folder at eight threads on this machine in 116 minutes; stages equal to release 1.2's; records runs/signoff-8.rst
signoff-8,2026-12-22,d575a14 (build-2),make signoff,+8.1 (no ECO swap),0,+4.5 (FF),0,0,56490,7685.6 (cells),50.5,SIGNOFF OPEN 28 passed; goals open on the listed throughput miss (995 on the workload taken in turn); power 168.9 mW; records runs/signoff-8.rst
