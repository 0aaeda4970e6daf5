Arzamas-L2PF releases
=====================

A release hands ``l2pf``, the L2 multi-stride prefetch engine, to chip integration as one hard
block in ASAP7 at 850 MHz (SS, 0.63 V, 100 C) on the restricted cell list. It is built by
``make release`` from a clean checkout of the release commit. That target refuses a checkout
with local changes, rebuilds every stage and prints the wall-clock time of each, runs
``signoff run signoff/l2pf.toml --release`` and every check of the project's own with the
bad-input cases of the hand-off checks, and fails at the end if any of them failed.

After release 1.2
-----------------

No release follows release 1.2 yet, and none can while the pending list holds a miss, since the
release bars leave nothing open. The block of release 1.2 misses the requirements' training
throughput of one event per cycle (995 events per 1000 cycles on the workload taken in turn, 335
on a walk with a 4 KB stride of first touches) and its 9 cycles from training to request (10 for
an event that enters the next region in the cycle after its stream's last event). Both are
listed with their cause, the ordering hold in M (runs/signoff-8.rst, DR-32). Releases 1.0 to 1.2
were signed off on a workload whose events were ordered so that the hold never acted.

Release 1.2
-----------

Release 1.2 keeps the RTL and the stages of release 1.1 and changes what chip integration
receives, the global placement's handling of the keep-out and CI:

- The abstract leaves the northeast keep-out open on M1 to M4 and the implant layers, keeps M5 to
  M9 obstructed over the whole outline, where the block's supply straps and some M5 and M6
  signal wires cross the keep-out, and gives the L-shaped footprint as OVERLAP shapes. The top
  reads the kit's technology LEF with its OVERLAP layer restored to see that footprint
  (integration notes, Keep-out). The LEF check fails an abstract that obstructs M1 to M4 in the
  keep-out or leaves part of the block's own area open; ``make abstract-top-check`` places the
  abstract in a small top and checks probes in and around the keep-out (runs/views-2.rst).
- Each corner has a latest model for max analysis and an early model for min analysis
  (``l2pf_SS_early.lib`` and so on). Every output arc of both is set to the flat netlist's latest
  or earliest arrival at the constraints' load; the latest arcs of release 1.1 read up to 15 ps
  late at SS, and the earliest output change, given only by the latest arc, up to 142 ps late.
  ``make timing-model-check`` holds every setup, hold, latest and earliest arc within 7 ps of the
  flat netlist without derates (runs/views-2.rst).
- The keep-out has had a hard placement blockage since the first floorplan; the density-driven
  global placer left three cells over it. Global placement now moves such cells to the
  blockage's edge, and CI checks the global placement again (runs/keepout-1.rst).
- ``make test`` runs the bench and the flow side by side, and the global placement's checks
  three at a time beside the detailed placement (from 1c11629; 1,515 s alone on the machine,
  runs/views-2.rst).

The stages repeat those of release 1.1, so the block's figures are unchanged. The record is the
whole run of runs/signoff-7.rst on commit 77f70e9::

    SIGNOFF PASS l2pf: 29 passed; not applicable: frozen, antenna, levels, faults, record

Release 1.2 is commit c0108f7. Its own release run, ``make release NUM_THREADS=8`` from an empty
build folder in a clean clone of that commit, is not yet recorded. One such run started at 17:57
and was stopped in the route stage at 19:29 to time CI alone on the machine. Its stages to
then took 50 s (lib), 95 s (synth), 110 s (floorplan), 639 s (global placement), 2 s (scan),
491 s (place) and 1,611 s (clock tree), slower than the same stages of the record's build (474 s
of global placement, 371 s of place and 1,059 s of clock tree beside a CI run), on the same
inputs.

Known limits of 1.2:

- The link update in T is the longest path, +8.1 ps at SS (runs/signoff-7.rst).
- The clock-pin slew of the split and upsized leaves rests on their routing (runs/closure-2.rst).
- The timing models carry no OCV of their own, and their output tables are set at 5 fF; their
  slope over other loads was not compared with the flat netlist (runs/views-2.rst).
- The register file has only a typical view, derated 10%. Every figure on a path through a
  macro, and the models' clock latency, are estimates.
- A top that reads the kit's technology LEF as it is sees the block's rectangle, not the
  L-shaped footprint, and its global placer was not tried with the footprint.
- The static IR drop assumes the bump feed of the integration notes (Power) and the macro power
  of the Liberty view plus 3 mW, so it is an estimate.
- The open items of the README (State) apply.

Release 1.1
-----------

Release 1.1 is commit 349bdac (tag ``v1.1`` where tags reach the repository). Its RTL reads the
link sets of an event in S, makes the lookup compares a cycle ahead and precomputes the slot and
filter gate enables (runs/closure-2.rst), and its flow splits the clock leaves estimated over
60 ps. Its release run (runs/release-2.rst) built every stage from an empty build folder in one
clean clone at eight threads, and ended::

    SIGNOFF PASS l2pf: 30 passed; not applicable: frozen, antenna, levels, faults
    release-checks: every check passed

Nothing is open in ``signoff/pending``. The views that the run built equal the committed
``views/``. The record is that of the whole run ``runs/signoff-6.rst`` (commit 8eba111) on the
same flow inputs.

=============================  =====================  ========================================
figure                         specification          runs/signoff-6.rst, runs/release-2.rst
=============================  =====================  ========================================
setup WNS at SS, func          0 or more              +8.1 ps, no ECO swap
hold WNS, func                 0 or more              +27.7 ps (SS), +18.7 ps (TT), +4.5 ps (FF)
port skew at SS                at most 58.8 ps        17.0 ps (0 of 277 port registers over)
clock-pin slew at TT           at most 60 ps          52.8 ps
data slew                      at most 320 ps         287.3 ps (SS)
clock-gate enables (own)       5% of the period       worst 106.1 ps of gating setup at SS
instances                      about 47,000           53,352 synthesized, 56,490 routed
excluded cells                 0                      0
SLVT share                     at most 28%            8.8% routed
static IR drop at bumps        at most 2.5%           1.52% VDD, 1.47% VSS
training to request            at most 9 cycles       8
training events per kcycle     at least 1000          1000
=============================  =====================  ========================================

Known limits of 1.1:

- The link update in T is the longest path, +8.1 ps at SS (runs/signoff-6.rst).
- The clock-pin slew of the split and upsized leaves rests on their routing (runs/closure-2.rst).
- The global placement leaves 3 cells over the keep-out, which detailed placement moves out
  (runs/closure-2.rst). This item first said that the keep-out had no placement blockage; it has
  one, and release 1.2 gives the cause (runs/keepout-1.rst).
- The timing models are optimistic at the ports: setup and hold carry no OCV derate, and each
  output has only its latest clock-to-output arc. Without derates they agree with the flat
  netlist within 7 ps (runs/views-1.rst, runs/closure-2.rst). The top signs off its boundary
  with the flat netlist and SPEF.
- The register file has only a typical view, derated 10%. Every figure on a path through a
  macro, and the models' clock latency, are estimates.
- The abstract obstructs every layer over the whole outline, the northeast keep-out included.
  A sensor placed inside the outline needs a cut-out that the flow does not make.
- The static IR drop assumes the bump feed of the integration notes (Power) and the macro power
  of the Liberty view plus 3 mW, so it is an estimate.
- The open items of the README (State) apply.

Release 1.0
-----------

Release 1.0 is commit 26639bc (tag ``v1.0`` where tags reach the repository). Its release run
(runs/release-1.rst) built every stage from an empty build folder in a clean clone at eight
threads, and ended::

    SIGNOFF PASS l2pf: 30 passed; not applicable: frozen, antenna, levels, faults
    release-checks: every check passed

Nothing is open in ``signoff/pending``. The views that the run built equal the committed
``views/``.

The release bars compare the run's figures with ``runs/signoff.csv``, and the command refuses
``--record`` together with ``--release``. The record therefore comes from the earlier whole run
``runs/signoff-5.rst`` on the same flow inputs (commit 36c2b6e), and the release run must rebuild
the same database to stay within 2% of it.

Contents of each release
~~~~~~~~~~~~~~~~~~~~~~~~

- RTL of the block and its testbench, reference model and replay cases
- constraints for the functional and shift modes
- the flow from the cell-list script to GDS, one script per stage, with the ECO script
- the sign-off configuration with the specification's locked limits and the bump feed
- the hand-off views: GDS, LEF abstract, timing models at SS, TT and FF, flat netlist, SPEF of
  each corner and the constraints of each mode (``make views``); the abstract and the models
  are also committed under ``views/``
- the cell-list script and the cell and Vt report (doc/cell_report.rst)
- the plan, interface notes, integration notes, verification notes and design review

Figures of 1.0
~~~~~~~~~~~~~~

=============================  =====================  ========================================
figure                         specification          runs/release-1.rst
=============================  =====================  ========================================
setup WNS at SS, func          0 or more              +5.5 ps (-13.7 ps before the ECO)
hold WNS, func                 0 or more              +18.9 ps (SS), +10.4 ps (TT), +5.0 ps (FF)
port skew at SS                at most 58.8 ps        42.0 ps (0 of 277 port registers over)
clock-pin slew at TT           at most 60 ps          47.3 ps
data slew                      at most 320 ps         279.7 ps (SS)
instances                      about 47,000           50,620 synthesized, 55,351 routed
excluded cells                 0                      0
SLVT share                     at most 28%            8.1% routed
static IR drop at bumps        at most 2.5%           1.50% VDD, 1.47% VSS
training to request            at most 9 cycles       8
training events per kcycle     at least 1000          1000
=============================  =====================  ========================================

Known limits of 1.0
~~~~~~~~~~~~~~~~~~~

- Setup at SS is met after the ECO's 18 Vt swaps; before them the routed database read
  -13.7 ps on the update of the link sets' valid bits (runs/closure-1.rst).
- The clock-pin slew of the 16 upsized leaves rests on their routing (63.9 ps on a trial with
  other wires, runs/closure-1.rst).
- Five clock-gate enables have less than 5% of the period of gating setup at SS, the worst
  23.7 ps (``make clock-gate-report``).
- The timing models are optimistic at the ports: setup and hold carry no OCV derate, and each
  output has only its latest clock-to-output arc (runs/views-1.rst). The top signs off its
  boundary with the flat netlist and SPEF.
- The register file has only a typical view, derated 10%. Every figure on a path through a
  macro, and the models' clock latency, are estimates.
- The abstract obstructs every layer over the whole outline, the northeast keep-out included.
  A sensor placed inside the outline needs a cut-out that the flow does not make.
- The static IR drop assumes the bump feed of the integration notes (Power) and the macro power
  of the Liberty view plus 3 mW, so it is an estimate.
- The open items of the README (State) of commit 26639bc apply.
