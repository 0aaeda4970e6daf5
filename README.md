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

Figures come from one `make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record` on commit 514506b:
the flow ran from an empty build folder in a clean clone whose flow inputs equal those of
commit 60ef88e (the RTL of 802d0e4 with the flow of 01dc218), then the hand-off views were committed in that clone and the
sign-off run and the project's own checks ran on them (`runs/signoff-4.rst`, layout in
`runs/route-4.rst`). Timing is from sign-off's own extraction at SS (0.63 V, 100 C), TT and
FF, with 5% OCV, 10% on the macros (typical view only, so macro figures are estimates) and
the 35 ps setup uncertainty.

| target | specification | measured | run |
|---|---|---|---|
| clock `clk` | 850 MHz (1.176 ns) at SS | setup +9.4 ps at SS after the ECO (+1.7 ps before it, 1 swap); +243.9 TT, +340.7 FF; hold +3.4 ps SS, +2.4 ps TT, +3.9 ps FF | `runs/route-4.rst`, `runs/signoff-4.rst` |
| shift mode | 100 MHz on both clocks | setup +442.6 ps at SS; hold as in func | `runs/signoff-4.rst` |
| port budgets and skew | port registers within 5% of the period of the mean | **missed**: 3 of 277 port registers, up to 94.3 ps at SS (the heads of restitched chains) | `runs/signoff-4.rst` |
| clock and data slew | 60 ps at clock pins, 320 ps at data pins | **missed**: 61.2 ps at 4 clock pins (TT); 320.6 ps at SS and 337.2 ps at FF on one 100-load net | `runs/signoff-4.rst` |
| training throughput | 1000 events per 1000 cycles | 1000 | bench `workload`, `runs/signoff-4.rst` |
| training to request | at most 9 cycles | 8 | bench `latency`, `runs/signoff-4.rst` |
| cells | about 47,000 (ceiling 94,000) | 50,620 synthesized; 55,084 routed instances without fill and taps | `doc/cell_report.rst`, `runs/signoff-4.rst` |
| scan-hop hold buffers | (own measurement) | 383 at the tree, against 2,902 with the chains stitched before it | `runs/scan-restitch-1.rst`, `runs/route-4.rst` |
| issue slots | 16 to 24, planned 20 | 18 | `runs/synthesis.rst` |
| excluded cells | 0 | 0 in the synthesized, placed and final netlists and the routed database | `doc/cell_report.rst` |
| SLVT share | at most 28% of instances | 11.8% synthesized, 7.7% routed (1 cell swapped by the ECO) | `doc/cell_report.rst` |
| outline | near 1.6:1 at 52%; die at most 26,200 um2 | 124.3 x 199.0 um core, 1.60:1, die 26,151 um2, 50.0% routed | `runs/signoff-4.rst` |
| northeast keep-out | 15 x 15 um, no cells, no M1 to M4 | floorplan check passes on the routed database and the abstract | `runs/signoff-4.rst` |
| signal layers | M1 to M7, power M8 and M9 | routed on M2 to M7 (M1 pins), 0 violations, 402,856 um of wire | `runs/signoff-4.rst` |
| static IR drop | 2.5% per rail at 3 mW per macro | VDD 1.50%, VSS 1.47% with 16 um bumps 50 um apart per rail (`make ir-bumps`); 0.81% with each M9 pin fed along its length | `runs/grid-1.rst`, `runs/signoff-4.rst` |
| power | (own measurement) | 167.3 mW at TT on the workload, 154.1 mW of it the macros | `runs/signoff-4.rst` |
| mutants | 85% of 30, 70% of 20 | 28 of 30, 18 of 20 | `runs/mutants-4.rst`, `runs/signoff-4.rst` |
| coverage | 90% lines and branches | 99.3% lines, 99.2% branches | `runs/signoff-4.rst` |

## State

The block is not signed off at this commit. The whole run ended SIGNOFF FAIL with 27 checks
passed and two failed, `clocks` and `electrical`, whose items stand in `signoff/pending`. An
earlier build of the same RTL, with the old grid and chains, signed off (`runs/signoff-3.rst`,
commit 36859fc), but that database needs each M9 pin fed along its length, which no top can do.

Closed:
- specification (`doc/plan.rst`, `doc/interface.rst`), integration notes, design review table
  with the findings after the first sign-off (DR-19 to DR-22)
- RTL with all 20 macros and 18 slots, reference model, replay cases, self-checking bench with
  12 runs in sign-off and a long counters run outside it; coverage and mutants in CI
- a supply grid that a top can feed at bumps: M8 and M9 at the deck's largest width, 2.0 um
  every 6.0 um; `make ir-bumps` holds the drop at 16 um bumps 50 um apart to 2.5% in
  `make signoff` (`runs/grid-1.rst`)
- scan chains stitched again after the tree by clock net and arrival: scan-hop hold buffers
  from 2,902 to 383, scan shift simulation of the final netlist 16 of 16
- setup at SS met on the routed and extracted database before the ECO (+1.7 ps), after a
  second repair that follows the legalization of the first (`runs/route-4.rst`)
- hand-off views: LEF abstract and timing models at SS, TT and FF committed in `views/` and
  held equal to the built ones by sign-off's `rebuilt` check; flat netlist, SPEF per corner,
  SDC by mode and GDS built by `make views`; the models checked against the flat netlist
  (`make timing-model-check`, `runs/views-1.rst`)
- cell-list script in the plan (Cell list) and the cell and Vt report (`doc/cell_report.rst`)
- clock-gate report at SS and FF (`make clock-gate-report`, `runs/clock-gates-1.rst`)
- `make release`: the whole flow, the sign-off run with the release bars and every own check

Open:
- `clocks`: three restitched chains start on flops that the useful skew delayed, and scan_in
  makes a chain's head a port register, 94.3 ps from the mean against 58.8 ps. The restitch
  should take heads and tails near the mean arrival.
- `clocks`: 61.2 ps of clock slew at four clock pins at TT, against 60 ps (56.0 ps on the
  signed-off run with the same tree).
- `electrical`: one net of 100 loads reaches 320.6 ps of slew at SS and 337.2 ps at FF, against
  320 ps. The ECO swaps Vt for setup only.
- release 1.0: `make release` was not run from a clean clone, since the block is not signed off;
  `views/` and `runs/signoff.csv` come from the run above
- the precomputed slot and filter gate enables (`runs/enable-1.rst`) passed the bench and
  mutants but are not in this build; the slot gates keep 9.4 ps of gating setup at SS on it, with 10
  gating checks under 5% of the period (`make clock-gate-report`, `runs/clock-gates-1.rst`)
- the link update in T is the longest path: +1.7 ps before the ECO here, -21.4 ps on another
  placement (`runs/route-4.rst`); its set read should move to S with a bypass from T
- the early lookup compares that gave the tag read address +60.9 ps were reverted, because the
  link update then missed (`runs/setup-1.rst`)
- `crossings` takes the raw `rst_n` gating of the training and request handshakes on its written
  reason only
- mutants 14, 16, 95 and 104 survive the sign-off check: 14 cannot reach an output because the
  state forwarding hides it (`runs/mutants-4.rst`), 16 is caught only by the counters run, 95
  and 104 are proved equivalent for one slot (`runs/mutants-3.rst`)
- the pin-to-pin path from `reg_rst_n` to `reg_ack` has no bound, with the reason in the
  constraints (RESETS)
- the abstract obstructs every layer over the whole outline, the keep-out included
- the timing models carry no OCV and only the latest clock-to-output (`runs/views-1.rst`)

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog of the block, one module per file |
| `tb/` | self-checking testbench, reset and scan benches, simulation models of the macro and the clock-gate cell |
| `model/` | cycle-accurate reference model and the generator of the replay cases |
| `tests/cases/` | replay cases written by `model/gen_cases.py`, and bad inputs for the project's own checks |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the constraints by mode |
| `scripts/` | restricted cell list, cell and Vt report, floorplan, clock and scan checks, pictures, GDS streaming |
| `signoff/` | sign-off configuration, the specification's locked limits, the bump and row feeds of the IR checks, and the pending list |
| `views/` | hand-off abstract and timing models at SS, TT and FF, written by `flow/views.tcl` |
| `doc/` | plan, interface, integration notes, verification, design review, pictures |
| `runs/` | table of runs, a record of each run that decided something, and the sign-off figures |

## Commands

The test command is `make test`, which CI runs through `.ci/run`. It checks the replay cases
against the model, runs `signoff run signoff/l2pf.toml --only lock,design,bench,coverage,mutants`,
runs the four-state reset simulation, runs the flow from the restricted libraries through
global placement and scan stitching at full size, runs `signoff run --early` on that database,
and runs the floorplan and scan check and the scan shift simulation. Each of the project's
own checks also runs on a bad input, where it must fail.

`make signoff` rebuilds everything from a clean checkout to the GDS and the views, then runs
the whole `signoff run signoff/l2pf.toml` and the project's own checks on the routed data
(static IR drop at bumps, cell and Vt report on the synthesized, placed and final netlists and
the routed database, floorplan and abstract check, clock skew and insertion report and
clock-gate report at SS and FF, scan shift simulation of the final netlist, reset simulation,
timing-model check). It runs them all and fails at the end if one failed. At eight threads on
a shared machine the stages took 77 minutes and the sign-off run 15 minutes
(`runs/route-4.rst`, `runs/signoff-4.rst`). `make release` does the same from a clean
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
| `make views` | LEF, Liberty and SPEF per corner, netlist and SDC under `build/l2pf/views` |
| `make signoff` | all of the above, the whole sign-off run and the own checks |
| `make release` | `make signoff` from a clean checkout with `--release`, timed by stage |
| `make handoff` | copies the abstract and the timing models into `views/` |
| `make ir-bumps` | power and IR drop with 16 um bumps 50 um apart per rail; fails above 2.5% |
| `make power-feeds` | writes the bump and row feeds from the abstract's M9 pins |
| `make timing-model-check` | the timing models against the flat netlist at SS and FF |
| `make clock-gate-report` | gating slack and clock arrival of every clock gate at SS and FF |
| `make cell-document`, `make integration-tables` | `doc/cell_report.rst` and the port tables of the integration notes |
| `make bench-counters` | the bench's counters run (2^24 requests, about 150 s), outside sign-off |
| `make ir-feeds` | static IR drop with every M9 pin fed at points 50 um apart, for comparison |
| `make reset-sim`, `make scan-sim` | four-state reset simulation, scan shift simulation |
| `make picture-layout`, `make picture`, `make picture-routed` | the layout, placement and routed pictures in `doc/` |
| `make early` | `signoff run --early` on the placed database |
| `make model` | regenerates the replay cases and runs the model's own checks |

Stages redo when the content of their inputs changes. `NUM_THREADS` (default 4) pins the
thread count of every tool, and `BUILD=build/NAME` runs every stage and check in another
folder.

## Tools

Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and the
installed `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from a
whole run counts as signed off.
