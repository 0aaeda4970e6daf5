Whole sign-off run of release 1.2
=================================

The build is that of ``views-2.rst``: the RTL of release 1.1 and the flow of 21d08df (cells over
the keep-out moved after global placement), every stage built at eight threads in the main
checkout from an empty build folder, and the views stage run again on the flow of 77f70e9 (output
arcs set to the flat netlist's arrivals). A clean clone of commit 77f70e9 took a copy of that
build folder, in which every stage was up to date, and ran ``make signoff NUM_THREADS=8
SIGNOFF_FLAGS=--record``: the whole sign-off run and the project's own checks. The sign-off run
took 27 minutes (17:02 to 17:29) beside a placement run at four threads, and the own checks 27
minutes more (55 minutes in all). The record it wrote equals the ``runs/signoff.csv`` of release 1.1 in every
figure.

::

    SIGNOFF PASS l2pf: 29 passed; not applicable: frozen, antenna, levels, faults, record
    signoff-checks: every check passed

The notes that the tool printed with passing groups are those of ``signoff-6.rst``: 48,379 of
the 94,000 planned cells; the equivalence and RTL checks compare with ``scan_en`` at 0;
``rst_n`` is taken as listed with its reason; paths that touch the register file are estimates
(typical view only); ASAP7 has no LVS deck, so the GDS's metal and vias were traced to the
cells' pins; the DRC deck ran on a sample of the die's windows; neither Liberty nor the SDC limits
fanout; the mutant survivors are 14, 16, 95 and 103.

Figures
-------

Every figure of sign-off's report equals that of ``signoff-6.rst``:

===========  ==========================================================================
check        figures
===========  ==========================================================================
slack        setup +8.1 ps (func, SS) with no ECO swap (the flow's extraction read the
             same +8.08 ps), +240.7 ps (TT), +320.3 ps (FF); hold +27.7 ps (SS),
             +18.7 ps (TT), +4.5 ps (FF); shift mode setup +467.1 ps (SS), hold as in func
clocks       clock-pin slew 52.8 ps at TT (limit 60); port skew 17.0 ps at SS (limit
             58.8); clk mean arrival 276.9 ps at SS
electrical   0 pins over at any corner
power        168.7 mW at TT on the workload, 154.1 mW of it the macros, leakage 2.7 mW
ir           VDD 0.81% (5.65 mV) with each M9 pin fed along its length
routing      0 router markers, 415,736 um of wire, 648,184 vias
drc, lvs     pass
bench        16 of 16; 1000 events per 1000 cycles, 8 cycles from training to request
coverage     99.4% lines, 99.3% branches
mutants      28 of 30, 18 of 20
size         53,352 synthesized cells (7,378 registers), 56,490 placed cells, 7,686 um2 of
             cells, 50.5%
rebuilt      the abstract and the six timing models (latest and early at SS, TT and FF)
             equal the ones just built (7 of 7 items)
goals        die 26,151 um2 against at most 26,200
===========  ==========================================================================

The worst path at SS is the one of ``signoff-6.rst``: the state forwarded from U (``u_n0[1]``)
through the pattern sums and the training to the trained direction, which picks the link writes
into ``u_table.g_link_set[30].way[10]``, +8.1 ps. Setup at SS before the ECO stayed above +5 ps,
so the path was not read again.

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
    signoff-checks: timing-model-check passed
    signoff-checks: every check passed

- ``ir-bumps``: VDD 1.52% (10.6 mV at the link bank 2), VSS 1.47% (10.3 mV at the link bank 3),
  limit 2.5%.
- Cell report: as in ``doc/cell_report.rst``, 0 excluded cells in each netlist and the routed
  database, SLVT 12.3% synthesized and 8.8% routed.
- Floorplan and abstract: 50.5% utilization; over the keep-out above M4, 6, 12, 4, 5 and 5 supply
  shapes on M5 to M9 and 3 signal shapes each on M5 and M6; the abstract judged open over the
  keep-out on M1 to M4, OVERLAP and the implant layers, and closed over the outline on M5 to M9.
- Top placement of the abstract: six probes clear, five refused, as expected (``views-2.rst``).
- Timing models at SS and FF: passed; every setup, hold, latest and earliest arc within 7 ps of
  the flat netlist without derates (``views-2.rst``).
