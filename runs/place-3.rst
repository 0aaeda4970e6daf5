First flow run of the return-link RTL on the outline of growth 1.5
===================================================================

``make finish NUM_THREADS=6`` in ``build/l2pf`` on the RTL of commit 802d0e4 (return links,
two-set hold, slot replacement, ``reg_ack`` free of ``rst_n``), with the outline still sized for a
growth of 1.5. Its stages after placement used the tree and routing scripts as they stood while
they were being written, so this run decided the outline and the margins but is not a result.

Synthesis and placement
-----------------------

Synthesis gave 50,640 cells and 6,456.8 um2 of cells (48,158 cells before the change), so the
outline grew to 131.9 by 211.1 um. Detailed placement ended at setup WNS -7.3 ps, TNS -0.20 ns
at SS, 43.7% utilization. The worst path ran from ``t_region_minus`` through the read of the
link flops, the victim clear and the forward link choice into the return link choice.

Clock tree
----------

The tree stage met setup and hold after its repair::

    slow  max wns       1.69 tns         0.00
    slow  min wns      29.29 tns         0.00
    fast  max wns     328.94 tns         0.00
    fast  min wns       8.56 tns         0.00
    Design area 12522 um^2 45% utilization.

The cells after the tree's repair, taps included, took 7,840 um2 against 6,456.8 um2
synthesized, a growth of 1.21. The plan's growth of 1.5 had left the core at 45% instead of 52%.

Global route
------------

Global-route parasitics read 52 ps worse than the tree stage's placement estimate::

    slow  max wns     -50.51 tns    -14882.39     (before repair)
    slow  max wns     -11.11 tns     -1005.76     (after repair and legalization)

The first routed run (route-1) had lost a further 20 ps between global route and extraction.

Detailed route
--------------

Detailed routing converged to 0 violations in 68 minutes at six threads, sharing the machine
(20792, 3081, 2362, 54, 5, 5, 0). The script then stopped before writing the database::

    route: done at 08:48:38
    Error: route.tcl, 60 invalid command name "tics"

``flow/route.tcl`` had been edited while the run was going, and the interpreter read a
half-written line. The routed database was lost.

Decisions
---------

* Growth 1.25 (measured 1.21 plus room for the repair after routing): the outline becomes 124.3
  by 199.0 um at a planned 51.9%.
* A 20 ps setup margin on the repair after the tree and a 25 ps margin on the repair after global
  route, for the 52 ps and 20 ps that each later parasitic step took away.
* Clock clusters of at most 50 um, for the clock-pin slew of runs/signoff-1.rst.
* A stage script is never edited while a run reads it: the next run worked from a copy of the
  repository in its own folder.
