Arzamas-L2PF release 1.0
========================

Release 1.0 hands ``l2pf``, the L2 multi-stride prefetch engine, to chip integration as one hard
block in ASAP7 at 850 MHz (SS, 0.63 V, 100 C) on the restricted cell list. It is built by
``make release`` from a clean checkout of the release commit. That target refuses a checkout
with local changes, rebuilds every stage and prints the wall-clock time of each, runs
``signoff run signoff/l2pf.toml --release`` and every check of the project's own with the
bad-input cases of the hand-off checks, and fails at the end if any of them failed.

State
-----

Release 1.0 has not been cut. The release bars allow nothing open, and the last whole run
(runs/signoff-4.rst, commit 514506b) ended SIGNOFF FAIL on three items that stand in
``signoff/pending``: the port skew of three scan-chain heads, 1.2 ps of clock slew at four clock
pins and the data slew of one 100-load net. The release bars also compare the run's figures
with ``runs/signoff.csv``. The command refuses ``--record`` together with ``--release``, so the
record comes from an earlier whole run of the same flow inputs (``make signoff
SIGNOFF_FLAGS=--record``), committed before the release.

Contents
--------

- RTL of the block and its testbench, reference model and replay cases
- constraints for the functional and shift modes
- the flow from the cell-list script to GDS, one script per stage, with the ECO script
- the sign-off configuration with the specification's locked limits and the bump feed
- the hand-off views: GDS, LEF abstract, timing models at SS, TT and FF, flat netlist, SPEF of
  each corner and the constraints of each mode (``make views``); the abstract and the models
  are also committed under ``views/``
- the cell-list script and the cell and Vt report (doc/cell_report.rst)
- the plan, interface notes, integration notes, verification notes and design review

Figures of the candidate
------------------------

=============================  =====================  ========================================
figure                         specification          runs/signoff-4.rst
=============================  =====================  ========================================
setup WNS at SS, func          0 or more              +9.4 ps (+1.7 ps before the ECO)
hold WNS, func                 0 or more              +2.4 ps (TT), +3.9 ps (FF)
port skew at SS                at most 58.8 ps        94.3 ps (3 of 277 port registers)
clock-pin slew                 at most 60 ps          61.2 ps at TT
instances                      about 47,000           see doc/cell_report.rst
excluded cells                 0                      0
static IR drop at bumps        at most 2.5%           1.50% VDD, 1.47% VSS
training to request            at most 9 cycles       8
training events per kcycle     at least 1000          1000
=============================  =====================  ========================================

Known limits
------------

- The timing models are optimistic at the ports: setup and hold carry no OCV derate, and each
  output has only its latest clock-to-output arc (runs/views-1.rst). The top signs off its
  boundary with the flat netlist and SPEF.
- The register file has only a typical view, derated 10%. Every figure on a path through a
  macro, and the models' clock latency, are estimates.
- The abstract obstructs every layer over the whole outline, the northeast keep-out included.
  A sensor placed inside the outline needs a cut-out that the flow does not make.
- The static IR drop assumes the bump feed of the integration notes (Power) and the macro power
  of the Liberty view plus 3 mW, so it is an estimate.
- The open items of the README (State) apply.
