Whole sign-off run of the release build
=======================================

The build is trial-b of ``closure-1.rst``: the RTL of 802d0e4 and the flow files of commit
0643133, run at eight threads. Its synthesized netlist and its stages up to the tree came from a
build of the same inputs (trial-a), and its route and later stages ran in its own clone. In that
clone we then checked out commit 453a4ea, whose flow inputs are the same (every stage up to
date) and whose ``views/`` are the ones that ``make handoff`` had copied from this build, and
ran ``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record``: the whole sign-off run and the
project's own checks. It took 35 minutes (01:29 to 02:04), with the release run's flow and
trial-c beside it. runs/signoff.csv of commit 36c2b6e is this run's record.

::

    SIGNOFF PASS l2pf: 29 passed; not applicable: frozen, antenna, levels, faults, record
    signoff-checks: every check passed

The notes that the tool printed with passing groups, in short: 46,146 of the 94,000 planned
cells; the equivalence and RTL checks compare with ``scan_en`` at 0; ``rst_n`` is taken as
listed with its reason; paths that touch the register file are estimates (typical view only);
ASAP7 has no LVS deck, so the GDS's metal and vias were traced to the cells' pins; the DRC deck
ran on 55 of the die's 273 windows; neither Liberty nor the SDC limits fanout; the mutant
survivors are 14, 16, 95 and 104, as in ``mutants-4.rst``.

Figures
-------

===========  ==========================================================================
check        figures
===========  ==========================================================================
slack        setup +5.5 ps (func, SS) after the ECO's 18 swaps (-13.7 ps before it, flow
             extraction), +236.1 ps (TT), +340.1 ps (FF); hold +18.9 ps (SS), +10.4 ps (TT),
             +5.0 ps (FF); shift mode setup +441.4 ps (SS), hold as in func
clocks       clock-pin slew 47.3 ps at TT (``u_table.u_plus_links[2]_reg/CLK``, limit 60);
             port skew 42.0 ps at SS (limit 58.8), 0 of 277 port registers over; clk
             latency mean 297 ps at SS; skew 163.8 ps
electrical   0 pins over at any corner; worst data slew 279.7 ps at SS (limit 320)
power        167.3 mW at TT on the workload, 154.1 mW of it the macros, leakage 2.7 mW
ir           VDD 0.81% (5.65 mV) with each M9 pin fed along its length
routing      0 router markers, no opens or shorts, 403,825 um of wire, 631,564 vias
drc, lvs     pass
bench        16 of 16; 1000 events per 1000 cycles, 8 cycles from training to request
coverage     99.3% lines, 99.2% branches
mutants      28 of 30, 18 of 20
size         50,620 synthesized cells, 55,351 placed cells, 7,605 um2 of cells, 50.2%
rebuilt      the abstract and the three timing models equal the ones just built
goals        die 26,151 um2 against at most 26,200
===========  ==========================================================================

Against ``signoff-4.rst``: port skew 94.3 to 42.0 ps, clock-pin slew 61.2 to 47.3 ps, worst data
slew 337.2 ps (FF) to 271.2 ps (FF), setup at SS +9.4 to +5.5 ps, hold at FF +3.9 to +5.0 ps,
cell area 7,554 to 7,605 um2 (the 200 fanout buffers among them).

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

- ``ir-bumps``: VDD 1.50% (10.5 mV at the link bank 2), VSS 1.47%, limit 2.5%.
- Cell report: 50,620 instances synthesized (SLVT 11.8%), 53,402 placed (5.7%), 55,351 final
  and routed (8.1%); 0 excluded cells in each (``doc/cell_report.rst``).
- Clock report at SS: clk 7,269 sinks from 250.7 to 442.9 ps, mean 317.4 ps; reg_clk 65 sinks,
  4.0 ps of skew. At FF: clk 148.0 to 252.0 ps.
- Clock-gate report at SS: 31 gates, worst gating setup 23.7 ps (slot 16), 5 checks under
  58.8 ps (slots 4, 14, 16, 17 and filter group 7); at FF none under 58.8 ps.
- Scan shift simulation of the final netlist: 16 of 16 chains.
- Timing models against the flat netlist at SS and FF: passed, 190 ports each.
