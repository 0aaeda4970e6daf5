Setup before the ECO, gate enables and the widest clock leaves
=============================================================

The release 1.0 build (``closure-1.rst``, ``signoff-5.rst``) met setup at SS only after the ECO:
-13.7 ps before it, on the update of the link sets' valid bits. Its slot gates kept 23.7 ps of
gating setup at SS, with 5 gating checks under 5% of the period. This record covers the RTL
change that moves the link set reads out of T, the return of the precomputed gate enables, and
the routed builds that followed, each at eight threads in a clean clone.

Cause
-----

We read the worst 2,454 setup paths within 60 ps at SS on the routed and extracted database of
release 1.0 (``5_route.odb`` and ``5_route.spef``, before the ECO, in an OpenROAD session that
loads them as ``flow/eco.tcl`` does). 1,162 of them end on link flops, and every family of them
starts with a 64-way select in T. The worst::

    u_table.far_set[0]_reg/QN            360.4 (launched at 279.0)
    place11343/Y   (BUFx3, fan-out 31)   440.2
    place11337/Y   (BUFx5, fan-out 61)   541.2
    ... select tree of the far set       1020.0
    ... clear compare, kept, update      1404.6
    u_table.g_link_set[33].valid[2]_reg/D, slack -13.7 ps

The select of the far set out of 64 takes 660 ps of the path before the clear compare starts. The
sets above and below go the same way from ``t_region_plus`` and ``t_region_minus``. Next came the
tag read address and the stream valid bits from ``m_addr`` (+2.9 and +4.4 ps), the paths that the
early lookup compares of ``setup-1.rst`` had closed.

RTL change
----------

* S reads the four link sets that its event uses in T (above, below, far, own) into registers.
  Each register takes the write that the event in T makes at the end of the same cycle, in the
  priority of the link flops, so that it holds what the set holds when S moves to T. T then
  starts its clears and new links from flops (ec3a95f).
* The set and region compares of M and the valid bits of M's set are made a cycle ahead again
  (615605c of ``setup-1.rst``, taken out before release 1.0 only because the link update then
  missed).
* The precomputed slot and filter gate enables of ``enable-1.rst`` are back (291bee1).

``signoff run signoff/l2pf.toml --only lock,design,bench,coverage,mutants -j 6`` on the combined
RTL::

    PASS  design       14 of 14 items passed, 28 s
    PASS  bench        16 of 16 items passed, 56 s
    PASS  coverage     3 of 3 items passed, 58 s
    PASS  mutants      2 of 2 items passed, 215 s

The bench gives 1000 events per 1000 cycles and 8 cycles from training to request. The mutant
survivors are 14, 16, 95 and 103 (103 is the old 104), and ``mutants-5.rst`` proves 95 and 103
equivalent for one slot on the new enable. The cell report counts 53,352 synthesized instances
against 50,620 (7,378 flops, 84 more), and Yosys gives 11,268.8 um2 with the macros against
11,043.3.

Builds
------

=========  ==================================================  ======================================
build      flow                                                outcome
=========  ==================================================  ======================================
trial-d    flow of release 1.0 (leaves over 45 ps upsized)     routed; sign-off FAIL on clock-pin
                                                               slew only (65.2 ps at TT)
trial-e    every leaf over 45 ps split (the cts stage of        stopped in global-route repair at
           70960c7)                                            -70.7 ps; -30.3 ps after the tree
trial-f    leaves over 60 ps split, 45 to 60 ps upsized        routed; +8.1 ps before the ECO, no
           (3d07dc8)                                           swap; the build of ``signoff-6.rst``
trial-g    leaves over 50 ps split, 45 to 50 ps upsized        routed; -21.6 ps before the ECO on
                                                               the stream valid bits from ``m_addr``
=========  ==================================================  ======================================

trial-d and trial-e started from an empty build folder; trial-f and trial-g took trial-d's
stages up to placement, which their change does not touch.

Setup by stage
--------------

=================================  ===============  ===============  ===============  ===============
figure (flow, SS)                  release 1.0      trial-d          trial-f          trial-g
=================================  ===============  ===============  ===============  ===============
detailed placement                 -16.83 ps        -1.36 ps         (trial-d)        (trial-d)
TNS at detailed placement          -2.55 ns         -2.5 ps
after the tree and its repair      +7.54 ps         +16.70 ps        +16.70 ps        +20.59 ps
global route                       -51.33 ps        -40.84 ps        -40.84 ps        -26.19 ps
after the first repair             -11.02 ps        -8.20 ps         -9.83 ps         +3.07 ps
after the second repair            +15.83 ps        +11.67 ps        +10.38 ps        +1.12 ps
routed and extracted, before ECO   -13.68 ps        +2.12 ps         +8.08 ps         -21.63 ps
after the ECO (swaps)              +5.53 ps (18)    +6.69 ps (1)     +8.08 ps (0)     +8.79 ps (12)
hold, routed (SS, FF)              +16.28, +8.71    +27.75, +5.02    +27.67, +4.48    +16.65, +3.10
scan-hop buffers at the tree       411              291              296              307
=================================  ===============  ===============  ===============  ===============

The worst routed path of trial-d before the ECO runs from ``t_way[6]`` through the way compare of
the clears, the new links and the PLRU update into ``g_link_set[61].plru[1]`` (+2.1 ps). The link
update is still the longest path in T, but it no longer waits for a select.

Sign-off of trial-d
-------------------

``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` in the clone of trial-d (the record it wrote
was not kept)::

    FAIL  clocks       14 of 16 items passed, 655 s
            fail slew/func/TT: 65.181 ps (at most 60), u_old_id[2]_reg/CLK; 6 of 7378 pins over
            fail slew/shift/TT: 65.181 ps (at most 60), u_old_id[2]_reg/CLK; 6 of 7378 pins over
    SIGNOFF FAIL l2pf (not signed off): 28 passed; failed: clocks

Everything else passed: setup +6.7 ps at SS (+242.8 TT, +316.1 FF), hold +27.8, +18.3 and +9.1 ps,
port skew 18.2 ps at SS against 58.8, worst data slew 284.4 ps, 168.7 mW, IR 0.81% and 0.70%.
Of the own checks, the clock-gate report gave a worst gating setup of 126.9 ps at SS (slot 1),
with no check under 58.8 ps, against 23.7 ps on release 1.0. The timing-model check failed at SS,
on rst_n and tr_valid (next section).

The six pins over the slew limit hang on one leaf, ``clknet_leaf_9_clk_regs``, whose 30 registers
(U-stage registers, ``m_addr``, the arbiter and ``f_address``) spread over 23 by 36 um in the west
band. The tree stage had estimated 67.9 ps there and given it a BUFx12, and the routed slew at TT
was still 65.2 ps at the far registers. Two other leaves estimated above 65 ps, also upsized,
read 51.1 ps and under 50 ps. The drive does not help where the wire sets the slew, so trial-f
splits the leaves estimated above 60 ps in two and upsizes those from 45 to 60 ps, and trial-g
does the same from 50 ps.

Split of the widest leaves
--------------------------

``flow/cts.tcl`` now splits a register leaf whose slew it estimates above 60 ps at SS along its
longer side into two BUFx8 leaves, each at the centre of its registers, and upsizes the leaves
from 45 to 60 ps as before (3d07dc8). On trial-f it split three leaves::

    cts: clknet_leaf_121_clk_regs split into 10 and 10 pins, slew 65.5 ps before, 36.2 and 40.4 ps after
    cts: clknet_leaf_0_clk_regs split into 15 and 15 pins, slew 67.1 ps before, 39.5 and 35.6 ps after
    cts: clknet_leaf_9_clk_regs split into 15 and 15 pins, slew 67.9 ps before, 30.0 and 35.7 ps after
    cts: 14 leaf buffers upsized

trial-f routed at +8.1 ps before the ECO, so the ECO swapped nothing. Its worst clock-pin slew at
TT in our own session on the final database (TT libraries and the views' TT parasitics) was
52.8 ps, on the leaf beside the split ones (``clknet_leaf_8_clk_regs``, upsized). trial-g split
seven leaves from 50 ps. Its tree and repairs read better (+20.6 ps after the tree), but it routed
at -21.6 ps on the stream valid bits from ``m_addr``, and the ECO needed 12 swaps (+8.8 ps). We
did not look further into why, since trial-f met every aim; the split moves the arrival at up to
210 registers, and hold at FF was 1.4 ps lower.

Timing-model check
------------------

At SS the model's setup of rst_n and tr_valid lay 35.9 and 35.6 ps below the derated flat
netlist, outside the derate's listed range of -35 to 7 ps. Timed without derates
(``MODEL_FLAT_DERATES=0``) the flat netlist agreed within 1.1 and 5.4 ps, so the cause is the OCV
derate, which grows with the path. The same build showed that the bad-input case had become
weak: a rise arc 40 ps longer moved the model's setup of tr_addr[5] onto the derated flat figure
(-0.3 ps), and the check passed it. The check now times the flat netlist a third time without
derates and fails every setup or hold more than 7 ps from it (6ce8a36). The case moves both edges
of the arc, by +40 and by -20 ps; both fail (35.6 and -24.4 ps from the flat netlist without
derates), and the second would have passed the old check.

Keep-out at global placement
----------------------------

A dry run of ``.ci/run`` on f79e4db failed in the floorplan check of the global placement
(``make check-floorplan-global`` on ``3_2_scan.odb``)::

    FAIL: instance place9450 (BUFx2_ASAP7_75t_L) in the keep-out
    FAIL: instance _61774_ (AOI211x1_ASAP7_75t_L) in the keep-out
    FAIL: instance _61782_ (OA211x2_ASAP7_75t_L) in the keep-out
    check_floorplan: 3 failures in .../3_2_scan.odb

The same three cells lie there in the global placement of trial-d and trial-f. Detailed
placement moves the cells out: the check passes on ``3_place.odb`` and on the final database of
trial-f. Release 1.0's global placement had no cell there. ``make test`` now runs the check on
the detailed placement (``make check-floorplan``), which adds the place stage to CI.

Correction (release 1.2, ``keepout-1.rst``): this record first said that the keep-out had no
placement blockage and that one would keep the global placer out. The floorplan does create a
hard one, and the global placer reads it; it keeps cells out of blocked bins only through its
density penalty and stops at 10% overflow, which left these three cells. Global placement now
moves such cells to the blockage's edge, and CI checks the global placement again.

Not done
--------

- The link update in T is still the longest path: on trial-f the state forwarded from U through
  the pattern sums and the training into the trained direction that picks the link writes,
  +8.1 ps at SS (``signoff-6.rst``). Its next fix would register the forwarded pattern sums in U.
- Why trial-g, which splits seven leaves, lost 30 ps of setup between the second repair and the
  routed database was not studied.
- trial-f took trial-d's stages up to placement. The release run of ``release-2.rst`` built the
  same inputs in one clone and repeated its figures.
- The cells left over the keep-out by the global placer (above; fixed in release 1.2).
- Mutants 14 and 16 were not worked on; the one-slot proofs of 95 and 103 are in
  ``mutants-5.rst``.
