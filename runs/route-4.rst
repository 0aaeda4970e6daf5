Closure runs: the merged changes, the second repair and the release database
============================================================================

The closure changes were first judged one at a time, each on a copy of the signed-off run's
stages (``grid-1.rst``, ``setup-1.rst``, ``scan-restitch-1.rst``, ``enable-1.rst``). This record
covers the runs that put them together, each in a clean clone with an empty build folder, on
one machine that other runs shared at times.

===========  ==============================  =======  ================================================
run          commit                          threads  outcome
===========  ==============================  =======  ================================================
merged-1     2b1f93a, every change with the  12       stopped after the tree: -35.3 ps at SS and
             early lookup compares                    1,109 failing endpoints on the link flops
merged-2     59e416d, the early compares     12       routed: -21.35 ps before the ECO, -20.30 ps
             reverted                                 after 150 swaps; hold +9.26 ps (FF)
cand-b       01dc218, merged-2 with the      8        stopped in detailed routing to free the
             second repair                            machine: -11.86 ps at global route
cand-a       01dc218 with the enables of     8        routed: +1.70 ps before the ECO, +9.41 ps
             802d0e4 (cc0726e)                        after 1 swap; the release database
===========  ==============================  =======  ================================================

Link update after the legalization
----------------------------------

On merged-2 the tree ended at +2.4 ps and the repair after global routing reached -7.41 ps.
The repair then legalized its cells and rerouted their nets, and setup read -41.62 ps::

    final |  0 |  913 |  56 |  4 | 137 | +0.1% |  -7.413 | ... | u_table.g_link_set\[56\].way\[7\]_reg/D
    route: legalization at 19:54:01
    slow  max wns     -41.62 tns     -2745.39

The worst path runs from ``u_table.t_forward_reg`` through the link update in T (the kept and
victim ways, the write select and its fan-out over 64 sets) to ``g_link_set[56].way[7]``. Its
cells were already SLVT, and its capture clock arrived 52 ps ahead of its launch clock. After
detailed routing it read -21.35 ps, and the ECO's Vt swaps could do nothing on it (-20.30 ps
after 150 swaps).

We tried a second repair on that run's global-route database: the repair after the rerouted
nets reached -27.0 ps, and -18.7 ps after its own legalization. ``flow/route.tcl`` now repairs
setup and hold a second time after the first legalization, then legalizes again (commit
01dc218). On cand-b the same RTL read -11.86 ps after the second repair.

Release database
----------------

cand-a is the RTL of 802d0e4 with every flow change: the M8 and M9 mesh, the chains stitched
again after the tree and the second repair. Its synthesized netlist and its detailed placement
are the same as those of the signed-off run of 36859fc (57,800 components, none moved), so the
grid change leaves placement alone. Its tree is the same as that of ``scan-restitch-1.rst``,
which ran at four threads.

=================================  ======================  ======================
figure                             signoff-3 (36859fc)     cand-a
=================================  ======================  ======================
setup SS after the tree            +3.01 ps                +10.10 ps
scan-hop buffers at the tree       2,902                   383
SI pins below the hold margin      1,638 (before repair)   237 (after restitch)
setup SS at global route           -46.45 ps               -44.47 ps
after the first repair             -3.01 ps                -1.36 ps
after the second repair            (none)                  +3.53 ps
setup SS routed, before the ECO    -4.14 ps                +1.70 ps
setup SS after the ECO             +5.04 ps (8 swaps)      +9.41 ps (1 swap)
hold SS, FF (flow, routed)         +12.06, +2.26 ps        +7.69, +9.37 ps
detailed route                     0 violations            0 violations
=================================  ======================  ======================

The flow's figures above are from its own extraction (``5_route_slack.rpt`` and the ECO log).
The sign-off figures of the same database are in ``signoff-4.rst``.

Wall clock of cand-a by stage, at eight threads, with merged-2 and cand-b running beside it
for most of the time:

====================  ==========
stage                 wall clock
====================  ==========
lib and synthesis     1.3 min
floorplan and grid    0.8 min
global placement      6.5 min
scan and placement    4.4 min
clock tree, restitch  15.9 min
and repair
global route and      10.3 min
both repairs
detailed route        29.1 min
ECO and finish        2.8 min
views                 4.2 min
====================  ==========

Not done
--------

- The precomputed slot and filter gate enables (``enable-1.rst``) are not in the release
  database. They were in merged-2, which missed setup on the link update, a path they do not
  touch. No routed run with them and the second repair finished, so the slot gates keep their
  thin setup (``clock-gates-1.rst``).
- The link update in T stays the block's longest path. It met setup here with 1.7 ps before the
  ECO, and on merged-2 it missed by 21 ps with every cell SLVT. Its set read should move to S
  with a bypass from the write in T.
