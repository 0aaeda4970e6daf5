Arzamas-L2PF release 1.0
========================

Release 1.0 hands ``l2pf``, the L2 multi-stride prefetch engine, to chip integration as one hard
block in ASAP7 at 850 MHz (SS, 0.63 V, 100 C), signed off on the restricted cell list. It is
built by ``make release`` from a clean checkout of the commit below. That target rebuilds every
stage, prints the wall-clock time of each, runs ``signoff run signoff/l2pf.toml --release`` and
every check of the project's own, and fails if any of them fails.

.. |commit| replace:: (commit of the release run)
.. |record| replace:: (run record of the release run)

==================  ==========================================================
item                value
==================  ==========================================================
commit              |commit|
run record          |record|
sign-off verdict    (last line of the release run)
==================  ==========================================================

Contents
--------

- RTL of the block and its testbench, reference model and replay cases
- constraints for the functional and shift modes
- the flow from the cell-list script to GDS, one script per stage, with the ECO script
- the sign-off configuration with the specification's locked limits
- the hand-off views: GDS, LEF abstract, timing models at SS, TT and FF, flat netlist, SPEF of
  each corner and the constraints of each mode (``make views``); the abstract and the models
  are also committed under ``views/``
- the cell-list script and the cell and Vt report (doc/cell_report.rst)
- the plan, interface notes, integration notes, verification notes and design review

Figures
-------

Each figure is taken from the release run and its record.

=============================  =====================  ========================================
figure                         specification          release run
=============================  =====================  ========================================
setup WNS at SS, func          0 or more              (from the run)
hold WNS at FF, func           0 or more              (from the run)
instances, routed              about 47,000           (cell and Vt report)
excluded cells                 0                      (cell and Vt report)
SLVT share                     at most 28%            (cell and Vt report)
static IR drop per rail        at most 2.5%           (from the run)
training to request            at most 9 cycles       (from the run)
training events per kcycle     at least 1000          (from the run)
stage times                    (own measurement)      (``make release`` output)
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
- Static IR drop meets 2.5% only with each M9 pin fed along its length (runs/ir-feeds-1.rst).
- The release bars compare the run's figures with ``runs/signoff.csv``. The record is written
  by an earlier whole run of the same commit (``make signoff SIGNOFF_FLAGS=--record``), since the
  sign-off command refuses ``--record`` together with ``--release``.
- The open items of the README (State) apply unchanged.
