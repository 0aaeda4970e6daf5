Clock tree on the current placement
===================================

These runs read a copy of the place-2 database (RTL of commit 7e5e2e8, stitched scan chains,
setup WNS -5.3 ps at placement) and ran ``flow/cts.tcl`` at eight threads. Figures are at SS
with placement parasitics, OCV and the 35 ps setup uncertainty. They decided the shape of the
clock tree stage; the trial on the first placement (``cts-route-trial.rst``) had missed setup by
64 ps.

Where the skew came from
------------------------

The first-draft stage, rerun on place-2, opened its repair at -115.9 ps with 2,544 failing
endpoints (TNS -97.6 ns over both corners). A latency dump of the tree at SS showed::

    clk ungated flops  n 3440  min 253.9  mean 282.5  max 323.3
    clk gated flops    n 3701  min 254.3  mean 273.4  max 292.9
    ICG CLK pins       n   31  min 134.2  mean 159.1  max 197.6
    macro rclk         n   20  min 286.4  mean 307.3  max 346.0

* The tree builder treats the 31 clock gates as macro sinks and puts them on a shallow subtree
  of their own, then gives each gate four buffer levels for its 116 to 184 registers. The gates'
  clock pins thus arrive about 120 ps before their registers, and the enable paths into the slot
  gates (about 1,060 ps of logic from the event registers) fail by that much.
* The gated registers arrive 10 to 40 ps before the ungated ones.
* The macros, hung from the input of their nearest leaf, arrive 25 ps after the ungated mean and
  60 ps after the table's set flops, which capture the tag and state reads (the M cycle).

An upsized gate (ICGx4 for ICGx1) changed nothing, since the gate itself takes about 20 ps. A
flat gated branch, one BUFx16f or BUFx24 driving up to 60 or 120 registers, was slower (123 to
152 ps from gate to register) and broke the clock slew.

Changes
-------

* Clusters of up to 30 sinks within 80 um: the ungated spread fell from 69 to 55 ps.
* Macros hung one level above their nearest ungated leaf: the macros' mean arrival fell from 307
  to 264 ps and TNS from -60 to -41 ns.
* Each gated branch rebuilt as the gate, one BUFx12 beside it and BUFx8 leaves for clusters of
  up to 24 registers, then delayed at the gate's clock pin by BUFx2 cells until its registers'
  mean arrival meets that of the ungated registers (49 buffers). WNS went from -131.3 to -79.0 ps.
* Useful skew: every group of sinks on one clock net (a leaf net, a macro's net, or a gate with
  its branch) is delayed by a chain of BUFx2 cells where the paths entering it fail and the paths
  leaving it have room. Paths inside a group are left out of the figures, since they keep their
  slack. Groups with registers on port paths move only within 30 ps of the mean arrival, since
  the port budgets count from it and sign-off holds port registers near it.

==============================  ============  ============  =========
tree                            SS WNS (ps)   SS TNS (ns)   failing
==============================  ============  ============  =========
first draft                     -115.9        -60.2
clusters, macros a level up     -131.1        -40.8
gated branches balanced         -79.0         -38.1
after two useful skew rounds    -59.1         -7.4          1,102
after setup repair              +0.3          0
==============================  ============  ============  =========

The setup repair after useful skew resized 135 cells (109 of them Vt swaps) and added 13
buffers. The worst paths left before it were the slot gates' enables (-59 ps), which the port
window holds, since every slot register is on a path from ``pf_credit``.

Hold
----

Hold repair with ``scan_en`` left free found 2,214 endpoints (-60 ps) and stalled at -32.7 ps on
``u_slots.g_slot[4].u_slot.t1[5]_reg/SI`` after about 1,300 buffers, adding buffers with no change
in WNS or TNS, and was stopped. The failing hop is launched by ``u_table.t_old_id[1]_reg`` at
271 ps and captured at 383 ps behind the gate's balance and skew buffers, with the QN wired
straight to SI. At zero margin 434 SI pins failed (worst -60.1 ps), 69 macro inputs (-14.7 ps)
and 34 D pins (-7.5 ps).

The stage is now split. ``flow/cts.tcl`` builds the tree and the skew and writes
``4_2_skew.odb``; ``flow/cts_repair.tcl`` repairs setup, puts BUFx2 cells in front of every SI
below the 15 ps hold margin (as many as the slack asks at 15 ps each, then one a round), runs a
hold repair bounded at 4% of the instances, and checks the shift mode::

    cts: scan hop round 1, 1853 SI pins below the hold margin
    cts: scan hop round 2, 284 SI pins below the hold margin
    cts: scan hop round 3, 0 SI pins below the hold margin
    cts: 2706 buffers on scan hops
    [INFO RSZ-0046] Found 359 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 125 hold buffers.

Result
------

``4_cts.odb``, both corners loaded, placement parasitics with the clock wires as M5:

==========================  =========  ==========  =========  =========
mode                        SS setup   SS hold     FF setup   FF hold
==========================  =========  ==========  =========  =========
func (ps)                   +1.75      +22.8       +319.8     +11.4
shift, 10 ns clocks (ps)    +397.2     +29.5       +513.3     +13.8
==========================  =========  ==========  =========  =========

Setup TNS is 0 at both corners. Insertion at SS: ungated registers 270 to 333 ps (mean 306),
gated registers 288 to 382 ps (mean 310), gate clock pins 189 to 241 ps, macros 252 to 326 ps,
reg_clk 85 to 87 ps. The stage added 175 useful skew buffers, 49 balance buffers, 248 gated
branch buffers in place of the builder's, 2,706 scan hop buffers and 125 hold buffers; the design
area is 12,176 um2 (45%).

The scan hop buffers are the largest cost. The restricted list has no delay cell, so each hop
takes BUFx2 cells of about 20 ps at SS; a tree with less skew between the groups that a chain
crosses would need fewer.
