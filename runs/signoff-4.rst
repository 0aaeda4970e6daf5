Whole sign-off run of the closure build
=======================================

The flow ran from an empty build folder at eight threads in a clean clone of cand-a (the flow
of commit 01dc218 with the RTL of 802d0e4, ``route-4.rst``), a side branch whose flow inputs
equal those of commit 60ef88e on main. In the same clone we then checked out
commit 60ef88e, whose flow inputs are the same, so every stage stayed up to date, and committed
the views that ``make handoff`` had copied (commit 514506b). On that commit
``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` ran the whole sign-off run and the
project's own checks. The machine was shared with a CI trial for part of the run.

::

    SIGNOFF FAIL l2pf (not signed off): 27 passed; failed: clocks, electrical; not applicable:
    frozen, antenna, levels, faults, record

The failed items::

    fail slew/func/SS: 5 pins over; worst _65531_/A 0.3206 ns (at most 0.32), _65538_/A 0.3206 ns
    fail slew/func/FF: 30 pins over; worst _65531_/A 0.3372 ns (at most 0.32), _65538_/A 0.3371 ns
    fail port_skew/func/SS/clk: 0.094309 ns (at most 0.0588),
         u_slots.g_slot[1].u_slot.next_address[44]_reg/CLK at 0.3912, mean 0.2969; 3 of 277 port
         registers over
    fail slew/func/TT: 61.188 ps (at most 60), pf_req_addr[45]_reg/CLK; 4 of 7294 pins over
    fail port_skew/func/TT/clk: 0.066272 ns (at most 0.0588), the same register

Causes
------

- Port skew. ``u_slots.g_slot[1].u_slot.next_address[44]_reg`` heads chain 3 after the
  restitch (``4_2_scan_chains.rpt``), so its SI comes from ``scan_in[3]`` and the register
  counts as a port register in the functional mode, where the scan ports have budgets. The
  useful skew delayed its clock to 391 ps against a mean of 297 ps. The stitch before the tree
  took chain heads and tails next to the south pins, whose clocks were near the mean (47 ps on
  ``signoff-3.rst``). The restitch keeps the synchroniser heads but does not look at the
  arrival of a chain's first and last flop.
- Data slew. ``net9599`` is driven by one LVT BUFx10 (``place9600``) and has 100 loads, the A
  inputs of AND3 gates of one select. It is 0.6 ps over at SS and 17 ps over at FF. The
  route stage runs ``repair_design`` once, before both setup repairs, and nothing checks slew
  after them. We did not find which step left this net over the limit.
- Clock slew. The worst of the four pins is the clock pin of ``pf_req_addr[45]_reg`` at the
  request port. The tree was built as in ``signoff-3.rst`` (56.0 ps there), and we did not find
  whether the routing of its leaf net or the cells that the repairs placed near it changed the
  slew.

The fixes are in the flow and need a new routed run, which this session did not have time for.
They stand in ``signoff/pending``.

Figures
-------

===========  ==========================================================================
check        figures
===========  ==========================================================================
slack        setup +9.4 ps (func, SS) after the ECO, +243.9 ps (TT), +340.7 ps (FF); hold
             +3.4 ps (SS), +2.4 ps (TT), +3.9 ps (FF); shift mode setup +442.6 ps (SS)
clocks       clock-pin slew 61.2 ps at TT (fail); port skew 94.3 ps at SS (fail); clk
             latency mean 297 ps at SS
power        167.3 mW at TT on the workload, 154.1 mW of it the macros, leakage 2.7 mW
ir           VDD 0.81% (5.65 mV) with each M9 pin fed along its length
routing      0 router markers, no opens or shorts, 402,856 um of wire, 631,052 vias
drc, lvs     pass
bench        16 of 16; 1000 events per 1000 cycles, 8 cycles from training to request
coverage     99.3% lines, 99.2% branches
mutants      28 of 30, 18 of 20
size         50,620 synthesized cells, 55,084 placed cells, 7,554 um2 of cells, 50.0%
rebuilt      the abstract and the three timing models equal the ones just built
goals        die 26,151 um2 against at most 26,200
===========  ==========================================================================

Against ``signoff-3.rst`` the cell area fell from 7,739 to 7,554 um2, mostly the scan-hop
buffers that the restitch no longer needs. Hold at FF is about the same (+2.3 to +3.9 ps).

The project's own checks
------------------------

::

    signoff-checks: signoff-run FAILED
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

- ``ir-bumps``: 16 um bumps 50 um apart for each rail, VDD 1.50% (10.5 mV) and VSS 1.47%
  (10.3 mV), worst at the link banks of C3 and C4.
- ``clock-gate-report``: worst gating setup 9.4 ps at SS (slot 4) with 10 checks under 5% of the
  period, worst gating hold 87.2 ps at FF; every check met.
- ``scan-sim-final``: 16 of 16 chains shift through the final netlist, read with the chain report
  of the restitch.
- Cell and Vt report: 55,084 routed instances, 7.7% SLVT, 0 excluded (``doc/cell_report.rst``).

Not run
-------

- ``make release`` from a clean clone of the release commit was not run, because the block is
  not signed off at this commit and the session had no time for another routed run.
- The record check was not applicable in this run, which wrote ``runs/signoff.csv``.
