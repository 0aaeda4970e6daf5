Whole sign-off run with the ordering hold's cost measured
=========================================================

What was run
------------

- Build: ``make views NUM_THREADS=8`` in a clean clone of commit 21301ef (RTL, flow and views of
  release 1.2) from an empty build folder on this machine, 02:42 to 04:38 (116 minutes), beside a
  CI dry run and a bench sign-off run for part of the time. Stage by stage, from the logs' times:
  library 0.6 minutes, synthesis 1.3, floorplan and grid 1.2, global placement 8.9, scan
  stitching 0.2, placement 7.0, clock tree with the chains stitched again and repair 19.9, route
  67.3, ECO 3.2, finish 0.5, views 5.1.
- Sign-off: a clean clone of commit d575a14 took a copy of that build folder, in which every
  stage was up to date (no stage input differs between the two commits), and ran ``make signoff
  NUM_THREADS=8 SIGNOFF_FLAGS=--record``: the whole sign-off run and the project's own checks.
  The sign-off run took 20 minutes (04:42 to 05:02).

Commit d575a14 differs from release 1.2 in the replay cases, the pending list, the requirement
cases check and the documents: the workload takes its 16 streams in turn instead of ordering its
events to avoid the hold, and the cases ``hazards_2`` and ``crossing_3`` are new.

Verdict
-------

::

    SIGNOFF OPEN l2pf (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, levels, faults, record
    OPEN  goals        2 of 3 items passed
            fail bench_train_events_per_kcycle: 995 (at least 1000) [open: ...]

The goals check fails only on the training throughput, which ``signoff/pending`` lists. The
other two goals pass: 8 cycles from training to request on the run ``latency`` (at most 9) and a
die of 26,151 um2 (at most 26,200).

Figures
-------

The stages repeat those of ``signoff-7.rst`` to the last digit: after the tree +16.70 ps at SS,
routed +8.08 ps before the ECO, no ECO swap, hold +4.48 ps at FF. Every figure of sign-off's
report equals that of ``signoff-7.rst`` except the bench's and the power, which follow the new
workload:

===========  ==========================================================================
check        figures
===========  ==========================================================================
slack        setup +8.1 ps (func, SS) with no ECO swap, +240.7 ps (TT), +320.3 ps (FF);
             hold +27.7 ps (SS), +18.7 ps (TT), +4.5 ps (FF); shift mode setup +467.1 ps
             (SS), hold as in func
clocks       clock-pin slew 52.8 ps at TT (limit 60); port skew 17.0 ps at SS (limit 58.8)
electrical   0 pins over at any corner; worst data slew 287.3 ps at SS
power        168.9 mW at TT on the workload (168.7 on the workload of release 1.2), 154.1 mW
             of it the macros, leakage 2.7 mW
ir           VDD 0.81% (5.65 mV), VSS 0.71% (4.97 mV) with each M9 pin fed along its length
routing      0 violations, 0 opens, 0 shorts, 415,736 um of wire
drc, lvs     pass
bench        16 of 16; 995 events per 1000 cycles in the steady window of ``workload``
             (cycles 1004 to 9040, 7998 events), 8 cycles from training to request
coverage     99.4% lines, 99.3% branches
mutants      28 of 30, 18 of 20; survivors 14, 16, 95 and 103, as before
size         53,352 synthesized cells
rebuilt      the abstract and the six timing models equal the ones just built (7 of 7)
===========  ==========================================================================

The record it wrote changes four lines of ``runs/signoff.csv``: the throughput (1000 to 995), the
steady window (1376 to 1381 ns and 10784 to 10833 ns) and the power (168.662 to 168.896 mW).

The ordering hold in the bench
------------------------------

=====================  ======  ======  =====  =============================================
case                   events  cycles  holds  figure
=====================  ======  ======  =====  =============================================
``workload``           10000   10169   48     995 events per 1000 cycles (steady window)
``hazards_2``          600     1811    1198   335 events per 1000 cycles: 600 accepted over
                                              1786 cycles from the first offer
``crossing_3``         11      101     2      10 cycles from the acceptance of the crossing
                                              event (cycle 78) to its request (cycle 88)
``latency``            14      248     0      8 cycles
=====================  ======  ======  =====  =============================================

Holds and cycles are the model's (``python3 model/gen_cases.py``); the bench replays each case
and matches the RTL to it in every cycle (runs ``workload``, ``hazards``, ``crossing`` and
``latency``). In ``hazards_2`` every event is a first touch one set above the event before it,
allocates, and is held twice. In ``crossing_3`` the crossing event misses the stream table and
is held while the event of line 63, one set below, is in S and then in T; it then migrates.
Before this commit, the workload's generator chose each cycle's stream so that no such miss
followed within two places, and the run had no hold. A probe of the same streams with the
stream drawn at random from the four served longest ago gave 66 holds and 992 events per 1000
cycles in the model (not committed).

The project's own checks
------------------------

::

    signoff-checks: signoff-run passed
    signoff-checks: ir-bumps passed
    signoff-checks: cell-report-synth passed
    signoff-checks: cell-report-place passed
    signoff-checks: cell-report-final passed
    signoff-checks: cell-report-routed passed
    signoff-checks: check-floorplan-final passed
    signoff-checks: abstract-top-check passed
    signoff-checks: clock-report passed
    signoff-checks: clock-gate-report passed
    signoff-checks: scan-sim-final passed
    signoff-checks: reset-sim passed
    signoff-checks: requirement-cases passed
    signoff-checks: timing-model-check passed
    signoff-checks: every check passed

The checks took 18 minutes after the sign-off run (05:02 to 05:20). Their figures equal those of
``signoff-7.rst``:

- ``ir-bumps``: VDD 1.52% (10.6 mV at the link bank 2), VSS 1.47% (10.3 mV at the link bank 3),
  limit 2.5%.
- Cell report: 0 excluded cells in each netlist and the routed database.
- Floorplan check and the abstract in a top placement: passed; six probes clear, five refused.
- Clock-gate report: 31 gates, worst gating setup 106.1 ps at SS (slot 5) and 563.6 ps at FF,
  no check under 58.8 ps.
- Scan shift simulation of the final netlist: 16 of 16 chains.
- Timing models: passed at SS and FF.
- ``requirement-cases`` passes on two misses that ``signoff/pending`` lists::

    MISS walk_events_per_kcycle 335 (600 events accepted over 1786 cycles), at least 1000
    MISS crossing_to_request_cycles 10 (last event accepted in cycle 78, last request (71002c1) in cycle 88), at most 9

CI
--

Dry runs of ``.ci/run`` (``make test``) on clean clones with an empty HOME:

- 9d35f96: passed (13 checks) in about 20 minutes, 02:57 to 03:17, beside the build above.
- 358fa7e, the commit that records this run: passed (13 checks) in 980 s, alone on the machine.
