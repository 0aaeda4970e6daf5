# Arzamas-L2PF

Arzamas-L2PF is the L2 multi-stride data prefetch engine of a server core. It learns stride
patterns from L2 demand misses and first hits on prefetched lines inside 4 KB regions,
follows a stream into the next region and back through a region-link table, and issues
prefetch line addresses into the L2 request queue over a credit-based port. It is one flat
ASAP7 block, `l2pf`, at 850 MHz (SS, 0.63 V, 100 C), with 20 `fakeregfile_64x64` macros (8
tag, 8 state and 4 link banks) and 18 issue slots.

![layout of l2pf](doc/l2pf_layout.png)

The picture shows the routed run named below, drawn by `make picture-layout`: the tag (T),
state (S) and link (L) banks in four columns, cell density in 20% steps of blue, the
northeast keep-out hatched in red, and the pins by group (training orange, request green,
clock and reset red, register port purple, scan teal). `doc/l2pf_routed.png` shows the wires
of the same run and `doc/l2pf_placed.png` its detailed placement.

## Targets and measured results

Figures come from one `make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record` on commit d575a14
(`runs/signoff-8.rst`), whose stages were built on this machine from an empty build folder and
repeat those of release 1.1 and 1.2 to the last digit: SIGNOFF OPEN, 28 checks passed, and the
one open check, goals, fails only on the training throughput, which the pending list holds as a
miss. Every one of the project's own checks passed; two of them, the requirement cases, pass on
misses that the pending list holds. Timing is from sign-off's own extraction at SS (0.63 V,
100 C), TT and FF, with 5% OCV, 10% on the macros (typical view only, so macro figures are
estimates) and the 35 ps setup uncertainty. Release 1.2 (commit c0108f7, `runs/signoff-7.rst`),
release 1.1 (commit 349bdac, `runs/signoff-6.rst`, `runs/release-2.rst`) and release 1.0 (commit
26639bc, `runs/signoff-5.rst`, `runs/release-1.rst`) are the earlier releases.

| target | specification | measured | run |
|---|---|---|---|
| clock `clk` | 850 MHz (1.176 ns) at SS | setup +8.1 ps at SS with no ECO swap; +240.7 TT, +320.3 FF; hold +27.7 ps SS, +18.7 ps TT, +4.5 ps FF | `runs/signoff-8.rst` |
| shift mode | 100 MHz on both clocks | setup +467.1 ps at SS; hold as in func | `runs/signoff-8.rst` |
| port budgets and skew | port registers within 5% of the period of the mean | 17.0 ps at SS (limit 58.8), 0 of 277 port registers over | `runs/signoff-8.rst` |
| clock and data slew | 60 ps at clock pins (TT), 320 ps at data pins | 52.8 ps at clock pins; 287.3 ps at data pins (SS) | `runs/signoff-8.rst` |
| clock-gate enables | (own measurement: gating setup of 5% of the period) | worst 106.1 ps at SS (slot 5), no check under 58.8 ps | `runs/signoff-8.rst` |
| training throughput | one event per cycle (1000 events per 1000 cycles) | **miss, listed**: 995 on the workload, 16 streams taken in turn (48 holds); 335 on a walk with a 4 KB stride of first touches (case `hazards_2`). One per cycle holds only where no stream-table miss follows, within two places, an event one or two sets from its own that is not dropped; the ordering hold (plan, Ordering) is the cause | bench `workload`, `make requirement-cases`, `runs/signoff-8.rst` |
| training to request | at most 9 cycles | **miss, listed**: 8 for an event that nothing holds (bench `latency`, the sign-off figure); 10 for an event that enters the next region in the cycle after its stream's last event (case `crossing_3`), held two cycles in M. Each cycle that the event or one before it in the intake is held adds one | bench `latency`, `make requirement-cases`, `runs/signoff-8.rst` |
| cells | about 47,000 (ceiling 94,000) | 53,352 synthesized; 56,490 placed instances without fill and taps | `doc/cell_report.rst`, `runs/signoff-8.rst` |
| scan-hop hold buffers | (own measurement) | 296 at the tree, against 2,902 with the chains stitched before it | `runs/scan-restitch-1.rst`, `runs/closure-2.rst` |
| issue slots | 16 to 24, planned 20 | 18 | `runs/synthesis.rst` |
| excluded cells | 0 | 0 in the synthesized, placed and final netlists and the routed database | `doc/cell_report.rst` |
| SLVT share | at most 28% of instances | 12.3% synthesized, 8.8% routed (no ECO swap) | `doc/cell_report.rst` |
| outline | near 1.6:1 at 52%; die at most 26,200 um2 | 124.3 x 199.0 um core, 1.60:1, die 26,151 um2, 50.5% routed | `runs/signoff-8.rst` |
| northeast keep-out | 15 x 15 um, no cells, no M1 to M4 | floorplan check passes on the global placement (3 cells moved out), the detailed placement and the routed database; the abstract leaves it open on M1 to M4 | `runs/keepout-1.rst`, `runs/views-2.rst`, `runs/signoff-8.rst` |
| hand-off timing models | (own measurement) | latest and early model at SS, TT and FF; every setup, hold, latest and earliest arc within 7 ps of the flat netlist without derates at SS and FF | `runs/views-2.rst`, `runs/signoff-8.rst` |
| signal layers | M1 to M7, power M8 and M9 | routed on M2 to M7 (M1 pins), 0 violations, 415,736 um of wire | `runs/signoff-8.rst` |
| static IR drop | 2.5% per rail at 3 mW per macro | VDD 1.52%, VSS 1.47% with 16 um bumps 50 um apart per rail (`make ir-bumps`); 0.81% with each M9 pin fed along its length | `runs/grid-1.rst`, `runs/signoff-8.rst` |
| power | (own measurement) | 168.9 mW at TT on the workload, 154.1 mW of it the macros | `runs/signoff-8.rst` |
| mutants | 85% of 30, 70% of 20 | 28 of 30, 18 of 20 | `runs/mutants-5.rst`, `runs/signoff-8.rst` |
| coverage | 90% lines and branches | 99.4% lines, 99.3% branches | `runs/signoff-8.rst` |

## State

The block is laid out and passes every sign-off check but the goals, which fail only on the
training throughput: the block misses the requirements' one event per cycle, and its 9 cycles
from training to request, wherever the ordering hold acts. The throughput goal and the two
figures of the replay cases, which the project's own requirement check judges, are listed with
their cause in `signoff/pending`, so the verdict is SIGNOFF OPEN, not signed off. Meeting them
needs a change of the ordering rule in M, in which a stream-table miss takes a link that an older
event is still making without waiting, and a new layout (DR-32). The RTL, the flow and the
layout are those of release 1.2; commit 87d6720 corrects the interface and integration notes
(counter timing, link ways, the hold rule, the two resets), and the commits after it measure
the hold's cost and list the misses.

Release 1.2 is commit c0108f7 (`runs/signoff-7.rst`). Its own release run from an empty build
folder in a clean clone is not recorded and no tag `v1.2` is set: such a run would sign off a
throughput measured on a workload ordered so that the hold never acted. `make release` cannot
pass on main while the pending list holds a miss. Release 1.2 opens the northeast keep-out to the top in the
abstract, adds an early timing model for min analysis at each corner, sets every output arc of
both models to the flat netlist's arrivals, moves the cells that the global placer leaves over
the keep-out out of it, and runs CI in two branches side by side (`doc/release.rst`). Release 1.1
is commit 349bdac (`runs/release-2.rst`) and release 1.0 commit 26639bc (`runs/release-1.rst`).

Closed:
- specification (`doc/plan.rst`, `doc/interface.rst`), integration notes, design review table
  with the findings after the first sign-off (DR-19 to DR-32)
- RTL with all 20 macros and 18 slots, reference model, replay cases, self-checking bench with
  12 runs in sign-off and a long counters run outside it; coverage and mutants in CI
- setup at SS without the ECO: S reads the link sets of its event into registers with the write
  of T merged in, so the link update in T starts from flops, and the lookup compares of M are
  made a cycle ahead (+8.1 ps routed, against -13.7 ps on release 1.0; `runs/closure-2.rst`)
- slot and filter clock-gate enables precomputed from flops: worst gating setup 106.1 ps at SS,
  against 23.7 ps (`runs/enable-1.rst`, `runs/closure-2.rst`); mutants 95 and 103 proved
  equivalent for one slot on the new enable (`runs/mutants-5.rst`)
- a supply grid that a top can feed at bumps: M8 and M9 at the deck's largest width, 2.0 um
  every 6.0 um; `make ir-bumps` holds the drop at 16 um bumps 50 um apart to 2.5% in
  `make signoff` (`runs/grid-1.rst`)
- scan chains stitched again after the tree by clock net and arrival, with each chain's first
  and last flop within 20 ps of the mean arrival; scan shift simulation of the final netlist
  16 of 16
- clock leaves estimated over 60 ps are split in two and those from 45 to 60 ps get a stronger
  buffer; a fanout limit in the route session splits the nets of about 100 loads whose routed
  wire broke the slew limit (`runs/closure-1.rst`, `runs/closure-2.rst`)
- the keep-out: a hard placement blockage, cut rows and M1 to M4 routing blockages; global
  placement moves the cells that the density-driven placer leaves over it (3 on this build), and
  the floorplan check passes on the global and the detailed placement in CI
  (`runs/keepout-1.rst`)
- hand-off abstract: the keep-out open on M1 to M4 and the implant layers, M5 to M9 closed over
  the outline, the L-shaped footprint as OVERLAP shapes; the LEF check fails an abstract that
  obstructs the keep-out or opens the block's own area, and `make abstract-top-check` places
  probes around the abstract in a top (`runs/views-2.rst`)
- hand-off timing models: a latest model for max and an early model for min analysis at SS, TT
  and FF, each output arc set to the flat netlist's arrival; every arc within 7 ps of the flat
  netlist without derates (`make timing-model-check`, `runs/views-2.rst`)
- cell-list script in the plan (Cell list) and the cell and Vt report (`doc/cell_report.rst`)
- clock-gate report at SS and FF (`make clock-gate-report`, `runs/clock-gates-1.rst`)
- `make release`: the whole flow, the sign-off run with the release bars and every own check;
  release 1.0 on commit 26639bc (`runs/release-1.rst`) and release 1.1 on commit 349bdac
  (`runs/release-2.rst`)
- CI in two branches side by side, with the checks of the global placement beside the detailed
  placement: 980 s in a dry run alone on this machine on 358fa7e, about 1,200 s on 9d35f96
  beside a flow run, and 1,515 s alone on the machine of release 1.2 (`runs/signoff-8.rst`,
  `runs/views-2.rst`)

Open:
- training throughput, listed miss: 995 events per 1000 cycles on the workload, 335 on a walk
  with a 4 KB stride of first touches, against one event per cycle; a stream-table miss waits in
  M while S or T holds an event one or two sets from its own that is not dropped (plan,
  Ordering; interface notes, Training port; `runs/signoff-8.rst`)
- training to request, listed miss: 10 cycles for an event that enters the next region in the
  cycle after its stream's last event, against at most 9; 8 where nothing is held
- no release since 1.2: release 1.2's own release run (`make release NUM_THREADS=8` from an
  empty build folder in a clean clone of c0108f7) is not recorded, one having been stopped in the
  route stage, and the misses above bar a release from main (`doc/release.rst`)
- the clock-pin slew of the split and upsized leaves rests on their routing: 52.8 ps here, while
  splits from 50 ps instead of 60 ps cost 30 ps of routed setup on another build (trial-g,
  `runs/closure-2.rst`)
- the link update in T is still the longest path (+8.1 ps at SS): the state forwarded from U
  (`u_n0`) through the pattern sums and the training to the trained direction, which picks
  the link writes (`runs/signoff-7.rst`)
- `crossings` takes the raw `rst_n` gating of the training and request handshakes on its written
  reason only
- mutants 14, 16, 95 and 103 survive the sign-off check: 14 cannot reach an output because the
  state forwarding hides it (`runs/mutants-4.rst`), 16 is caught only by the counters run, 95
  and 103 are proved equivalent for one slot, and the step to all 18 slots is reasoning, not a
  run (`runs/mutants-5.rst`)
- the pin-to-pin path from `reg_rst_n` to `reg_ack` has no bound, with the reason in the
  constraints (RESETS)
- the timing models carry no OCV of their own, and their output tables are set at 5 fF; their
  slope over other loads was not compared with the flat netlist (`runs/views-2.rst`)
- the top's global placer was not tried with the abstract's OVERLAP footprint; the kit's
  technology LEF needs its OVERLAP layer restored for a top to read it (integration notes,
  Keep-out)
- the 900 MHz grade (limits in `signoff/l2pf-900.limits.toml`): only its distance is measured,
  -58.2 ps of setup at SS after detailed placement with 2,587 endpoints under 0, most of them the
  link update from the state forwarded from U (`runs/grade900-1.rst`)

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog of the block, one module per file |
| `tb/` | self-checking testbench, reset and scan benches, simulation models of the macro and the clock-gate cell |
| `model/` | cycle-accurate reference model and the generator of the replay cases |
| `tests/cases/` | replay cases written by `model/gen_cases.py`, and bad inputs for the project's own checks |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the constraints by mode |
| `scripts/` | restricted cell list, cell and Vt report, floorplan, clock and scan checks, requirement cases, pictures, GDS streaming |
| `signoff/` | sign-off configuration, the specification's locked limits, the bump and row feeds of the IR checks, and the pending list |
| `views/` | hand-off abstract and latest and early timing models at SS, TT and FF, written by `flow/views.tcl` |
| `doc/` | plan, interface, integration notes, verification, design review, pictures |
| `runs/` | table of runs, a record of each run that decided something, and the sign-off figures |

## Commands

The test command is `make test`, which CI runs through `.ci/run`. It runs two branches side by
side. One checks the replay cases against the model, judges the throughput and latency of the
replay cases `hazards_2` and `crossing_3` against the requirements and the pending list, runs
`signoff run signoff/l2pf.toml --only lock,design,bench,coverage,mutants` at six jobs and the
four-state reset simulation. The other
runs the flow from the restricted libraries through global placement and scan stitching at full
size, then places it in detail while it runs `signoff run --early`, the floorplan and scan check
and the scan shift simulation on the global placement, and ends with the floorplan and scan
check on the detailed placement. Each of the project's own checks also runs on a bad input,
where it must fail.

`make signoff` rebuilds everything from a clean checkout to the GDS and the views, then runs
the whole `signoff run signoff/l2pf.toml` and the project's own checks on the routed data
(static IR drop at bumps, cell and Vt report on the synthesized, placed and final netlists and
the routed database, floorplan and abstract check, the abstract in a top placement, clock skew
and insertion report and clock-gate report at SS and FF, scan shift simulation of the final
netlist, reset simulation, requirement cases, timing-model check). It runs them all and fails at the end if one failed. At eight threads on
this machine the stages took 116 minutes from an empty build folder beside other runs, the
sign-off run 20 minutes and the own checks 18 (`runs/signoff-8.rst`). `make release` does the same from a clean
checkout with the release bars and fails on any local change.

| target | does |
|---|---|
| `make lib` | restricted Liberty copies under `build/lib` |
| `make synth` | `build/l2pf/1_synth.v` and the cell and Vt report |
| `make floorplan` | outline, macros, pins, keep-out, taps and power grid |
| `make global_place` | scan flops, port buffers, global placement |
| `make scan` | scan chains stitched by location on the global placement |
| `make place` | design and timing repair, detailed placement, reports |
| `make cts` | clock trees, gated branches, macro clocks, useful skew, chains stitched again, repair in both modes |
| `make route` | global route, two rounds of repair, detailed route, extraction and reports |
| `make eco` | Vt swaps on the routed database against the last setup misses; no wire changes |
| `make finish` | fillers, final database, DEF, netlist and GDS |
| `make views` | LEF, latest and early Liberty and SPEF per corner, netlist and SDC under `build/l2pf/views` |
| `make signoff` | all of the above, the whole sign-off run and the own checks |
| `make release` | `make signoff` from a clean checkout with `--release`, timed by stage |
| `make handoff` | copies the abstract and the timing models into `views/` |
| `make ir-bumps` | power and IR drop with 16 um bumps 50 um apart per rail; fails above 2.5% |
| `make power-feeds` | writes the bump and row feeds from the abstract's M9 pins |
| `make timing-model-check` | the latest and early timing models against the flat netlist at SS and FF |
| `make abstract-top-check` | the abstract in a small top: probes in the keep-out pass, probes in the block are refused |
| `make clock-gate-report` | gating slack and clock arrival of every clock gate at SS and FF |
| `make cell-document`, `make integration-tables` | `doc/cell_report.rst` and the port tables of the integration notes |
| `make bench-counters` | the bench's counters run (2^24 requests, about 150 s), outside sign-off |
| `make ir-feeds` | static IR drop with every M9 pin fed at points 50 um apart, for comparison |
| `make reset-sim`, `make scan-sim` | four-state reset simulation, scan shift simulation |
| `make picture-layout`, `make picture`, `make picture-routed` | the layout, placement and routed pictures in `doc/` |
| `make early` | `signoff run --early` on the placed database |
| `make model` | regenerates the replay cases and runs the model's own checks |
| `make requirement-cases` | throughput of `hazards_2` and latency of `crossing_3` against the requirements; a miss passes only while `signoff/pending` lists it |

Stages redo when the content of their inputs changes. `NUM_THREADS` (default 4) pins the
thread count of every tool, and `BUILD=build/NAME` runs every stage and check in another
folder.

## Tools

Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and the
installed `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from a
whole run counts as signed off.
