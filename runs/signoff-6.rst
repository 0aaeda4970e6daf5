Whole sign-off run of the build with the link sets read in S
============================================================

The build is trial-f of ``closure-2.rst``: the RTL of ec3a95f (link sets read in S, early lookup
compares, precomputed gate enables) and the flow files of commit 3d07dc8 (leaves estimated over
60 ps split), run at eight threads. Its stages up to placement came from trial-d, which started
from an empty build folder on the same inputs, and its tree and later stages ran in its own
clone. In that clone we then checked out commit 87b5068, whose flow inputs are the same (every
stage up to date) and whose ``views/`` are the ones that ``make handoff`` had copied from this
build, and ran ``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record``: the whole sign-off run and
the project's own checks. The sign-off run took 15 minutes (07:20 to 07:35) and the own checks
22 minutes more, with another build running beside them. runs/signoff.csv of commit 8eba111 is this
run's record.

::

    SIGNOFF PASS l2pf: 29 passed; not applicable: frozen, antenna, levels, faults, record
    signoff-checks: every check passed

The notes that the tool printed with passing groups, in short: 48,379 of the 94,000 planned
cells; the equivalence and RTL checks compare with ``scan_en`` at 0; ``rst_n`` is taken as
listed with its reason; paths that touch the register file are estimates (typical view only);
ASAP7 has no LVS deck, so the GDS's metal and vias were traced to the cells' pins; the DRC deck
ran on 55 of the die's 273 windows; neither Liberty nor the SDC limits fanout; the mutant
survivors are 14, 16, 95 and 103, as in ``mutants-5.rst``.

Figures
-------

===========  ==========================================================================
check        figures
===========  ==========================================================================
slack        setup +8.1 ps (func, SS) with no ECO swap (the flow's extraction read the
             same +8.08 ps), +240.7 ps (TT), +320.3 ps (FF); hold +27.7 ps (SS),
             +18.7 ps (TT), +4.5 ps (FF); shift mode setup +467.1 ps (SS), hold as in func
clocks       clock-pin slew 52.8 ps at TT (``u_table.m_valid_reg/CLK``, limit 60); port
             skew 17.0 ps at SS (limit 58.8), 0 of 277 port registers over; clk mean
             arrival 276.9 ps at SS
electrical   0 pins over at any corner; worst data slew 287.3 ps at SS (limit 320)
power        168.7 mW at TT on the workload, 154.1 mW of it the macros, leakage 2.7 mW
ir           VDD 0.81% (5.65 mV), VSS 0.70% with each M9 pin fed along its length
routing      0 router markers, no opens or shorts, 415,736 um of wire, 648,184 vias
drc, lvs     pass
bench        16 of 16; 1000 events per 1000 cycles, 8 cycles from training to request
coverage     99.4% lines, 99.3% branches
mutants      28 of 30, 18 of 20
size         53,352 synthesized cells (7,378 registers), 56,490 placed cells, 7,686 um2 of
             cells, 50.5%
rebuilt      the abstract and the three timing models equal the ones just built
goals        die 26,151 um2 against at most 26,200
===========  ==========================================================================

The worst path at SS (the flow's extraction, ``5_route_paths_max_slow.rpt``) starts at the state
forwarded from U and runs through the pattern sums and the training to the trained direction,
which picks the link writes::

    u_n0[1]_reg/QN                         357.6 (launched at 296.3)
    ... pattern sums of the forwarded state 853.0
    ... training, trained direction         1172.5
    place7133/Y (BUFx12f, fan-out 17)       1265.6
    u_table.g_link_set[30].way[10]_reg/D    1404.2, slack +8.1 ps

Against ``signoff-5.rst`` (release 1.0): setup at SS before the ECO -13.7 to +8.1 ps and no
swap against 18; hold at FF +5.0 to +4.5 ps and at SS +18.9 to +27.7 ps; port skew 42.0 to
17.0 ps; clock-pin slew 47.3 to 52.8 ps; worst data slew 279.7 to 287.3 ps; cell area 7,605 to
7,686 um2; synthesized cells 50,620 to 53,352.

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
    signoff-checks: clock-report passed
    signoff-checks: clock-gate-report passed
    signoff-checks: scan-sim-final passed
    signoff-checks: reset-sim passed
    signoff-checks: timing-model-check passed
    signoff-checks: every check passed

- ``ir-bumps``: VDD 1.52% (10.6 mV at the link bank 2), VSS 1.47% (10.3 mV at the link bank 3),
  limit 2.5%.
- Cell report: 53,352 instances synthesized (SLVT 12.3%), 54,864 placed (6.2%), 56,490 final
  and routed (8.8%); 0 excluded cells in each (``doc/cell_report.rst``).
- Floorplan and abstract: 50.5% utilization, 7,378 scan flops with SI connected, 215 signal
  ports against 217 pins of the abstract.
- Clock report at SS: clk 7,353 sinks from 251.4 to 325.7 ps, mean 296.5 ps; reg_clk 65 sinks,
  4.8 ps of skew. At FF: clk 149.2 to 197.3 ps.
- Clock-gate report at SS: 31 gates, worst gating setup 106.1 ps (slot 5), the worst filter
  group 456.4 ps, no check under 58.8 ps; at FF the worst 563.6 ps.
- Scan shift simulation of the final netlist: 16 of 16 chains.
- Reset simulation: 11 passed, 0 failed.
- Timing models against the flat netlist at SS and FF: passed, every setup and hold within 7 ps
  of the flat netlist without derates (the check of 6ce8a36); with derates the model reads
  setup up to 35.3 ps and hold up to 19.1 ps below flat at SS.

Not done
--------

- Stages up to placement came from trial-d's clone, not from an empty folder in this one. The
  release run of ``release-2.rst`` built every stage in one clone and repeated these figures.
- The DRC deck ran on 55 of the 273 windows, as on every run.
