Closure of the three misses of signoff-4
========================================

``signoff-4.rst`` ended SIGNOFF FAIL on three items: the port skew of three scan-chain heads
(94.3 ps against 58.8 ps at SS), the clock-pin slew of four pins of one leaf (61.2 ps against
60 ps at TT) and the slew of one net of 100 loads (320.6 ps at SS, 337.2 ps at FF, against
320 ps). This record holds the three trial builds that followed, each routed at eight threads. The
RTL is that of 802d0e4 throughout.

========  ===========================================  =========================================
build     flow                                         started from
========  ===========================================  =========================================
trial-a   chain ends within 20 ps of the mean; leaves  the synthesized netlist of signoff-4
          over 45 ps upsized to BUFx12; slew margin    (same inputs), every later stage run
          20% and design repair in the second repair
trial-b   trial-a with ``set_max_fanout 64`` in the    trial-a's stages up to the tree; route
          route session (the flow of commit 0643133)   and later stages run
trial-c   trial-b with leaves over 45 ps split in two  an empty build folder (commit 70960c7)
          instead of upsized
========  ===========================================  =========================================

trial-a and trial-b ran in clones whose flow files were copied in before their commits; the
files of trial-b are byte for byte those of commit 0643133, and its stages were found up to
date on that commit. The release build of ``signoff-5.rst`` is the build of trial-b.

Port skew: chain ends
---------------------

The restitch of the chains after the tree (``flow/scan_restitch.tcl``) ordered each chain by
wire length and expected hold buffers and did not look at the clock arrival of the first and
last flop, which the port budgets make port registers. A chain end now costs 1,000 um plus
50 um for each ps that its latest arrival at SS lies more than 20 ps from its domain's mean.
The log of trial-a (``4_2_scan_restitch.log``)::

    scan_restitch: chain  3 first u_filter.valid\[30\]_reg at -19.6 ps, last u_filter.valid\[29\]_reg at -19.1 ps from the mean at SS
    scan_restitch: chain  1 first ... at +18.4 ps, last u_filter.g_group\[1\].g_entry\[2\].address\[29\]_reg at -27.0 ps
    scan_restitch: chain  2 first ... at +10.1 ps, last u_filter.g_group\[0\].g_entry\[1\].address\[1\]_reg at -27.2 ps
    scan_restitch: 3 chain ends outside the 20.0 ps window

Two chains end on filter flops 27 ps early, since their members hold no flop nearer the mean;
the third is the synchroniser head of chain 5, which the restitch keeps in place (-32.5 ps).
Sign-off on trial-a: port skew 42.4 ps at SS, 0 of 277 port registers over, the worst
``u_intake.count[2]_reg``, a functional port register. The figures of the chains are those of
``scan-restitch-1.rst``: 438 hops between clock nets, 411 scan-hop buffers at the tree.

Clock slew: leaf drive
----------------------

The worst leaf of signoff-4 (``clknet_leaf_0_clk_regs``, a BUFx8 and 30 registers) read
58.0 ps of clock-pin slew at SS on the placement estimate after the tree and 74.1 ps routed;
``pf_req_addr[45]_reg`` at its far end, 15 um from the buffer, read 61.2 ps at TT in sign-off.
On that build 15 register leaves had an estimate over 45 ps, and the worst routed leaves read
up to 16 ps above their estimate. Leaves over 45 ps now get the BUFx12 footprint after the tree
(16 leaves on trial-a and trial-b, the estimates 45.7 to 71.9 ps).

The upsizing alone did not decide it. trial-a read 63.9 ps at TT on four pins of
``clknet_leaf_4_clk_regs``: its BUFx12 sits at (39.2, 106.1) um and its registers spread from
x 18.9 to 58.2 um, and the far ones, ``f_address[11]_reg`` and three more about 20 um away,
read 71.1 ps at SS routed (16.8 fF of wire). trial-b has the same tree and other routed wires,
and read 47.3 ps at TT. The wire of a wide leaf sets most of its slew, so trial-c splits each
such leaf in two along its longer side: the estimates fell from 45.7 to 72.1 ps to 24.5 to
46.1 ps (``4_cts.log``). trial-c had not been routed and judged when the release build had to
start, so the release keeps the upsized leaves of trial-b. trial-c was judged later (below):
48.0 ps at TT.

Data slew: fanout at route
--------------------------

``net9599`` of signoff-4 is the last of three placement buffers (BUFx5, BUFx5, BUFx10) that
drive the AND3 gates of the stream sets' valid bits: 99 loads in one column 6.5 um wide and
30 um tall, with the driver at its top end. On trial-a the flow's extraction read 74.7 ps at
the driver and 327.5 ps at the far loads at SS (345.1 ps at FF), against 320 ps; sign-off read
327.5 ps (SS) and 345.1 ps (FF), 30 pins over. The wider slew margin (20%) and the design repair
in the second repair did not touch it, so global route had read it within 256 ps: the resistance
of the routed column, not the driver, sets its slew.

trial-b sets a fanout limit of 64 in the route session only (not in the constraints, since the
specification sets none). Design repair then found 37 fanout violations and put 200 buffers on
39 nets (``5_route.log``); the flow's electrical report of the routed database lists no
violation, and sign-off found none.

Setup and hold
--------------

=================================  ===============  ===============  ===============  ===============
figure (flow, SS unless named)     signoff-4        trial-a          trial-b          trial-c
=================================  ===============  ===============  ===============  ===============
setup after the tree               +10.10 ps        +7.54 ps         +7.54 ps         +8.84 ps
scan-hop buffers at the tree       383              411              411              418
setup at global route              -44.47 ps        -51.33 ps        -51.33 ps        -43.21 ps
after the first repair             -1.36 ps         -22.87 ps        -11.02 ps        -15.85 ps
after the second repair            +3.53 ps         +2.37 ps         +15.83 ps        +3.04 ps
routed and extracted, before ECO   +1.70 ps         -6.10 ps         -13.68 ps        +4.25 ps
after the ECO (swaps)              +9.41 ps (1)     +0.84 ps (18)    +5.53 ps (18)    +6.58 ps (1)
hold, routed (SS, FF)              +7.69, +9.37 ps  +14.38, +7.07    +16.28, +8.71    +3.41, +3.89
=================================  ===============  ===============  ===============  ===============

The routed setup of trial-b lies 29.5 ps below its global-route figure, on the update of the
link sets' valid bits from ``u_table.far_set[0]_reg`` (-13.7 ps, four endpoints), whose set
decode now runs through the fanout buffers. The ECO's 18 swaps to SLVT took it to +5.53 ps.
Setup met before the ECO, the aim of the closure work, holds on signoff-4 and trial-c but
not on trial-a and trial-b: the figure moves by 18 ps between builds that differ only in the
clock leaves or the fanout buffers, and the link update in T stays the longest path; its set
read should move to S.

Sign-off of the trial builds
----------------------------

=================  =====================  =====================  =====================
figure             trial-a                trial-b                trial-c
=================  =====================  =====================  =====================
verdict            FAIL: clock slew       FAIL only on the       FAIL only on the
                   63.9 ps (TT), data     three pending rows,    three pending rows,
                   slew 345.1 ps (FF)     under which nothing    under which nothing
                                          failed any more        failed any more
setup SS           +0.8 ps                +5.5 ps                +6.6 ps
hold SS, TT, FF    +16.6, +8.7, +4.1 ps   +18.9, +10.4, +5.0 ps  +3.4, +2.2, +3.9 ps
port skew SS       42.4 ps                42.0 ps                46.6 ps
clock-pin slew TT  63.9 ps                47.3 ps                48.0 ps
instances          55,133                 55,351                 55,405
cell area          7,555.1 um2            7,605.1 um2            7,611.4 um2
utilization        49.99%                 50.19%                 50.21%
wire, vias         403,076 um, 629,589    403,825 um, 631,564    404,164 um, 632,764
=================  =====================  =====================  =====================

trial-c's sign-off run ran at four cores beside the release run, on the clone of 70960c7,
whose ``signoff/pending`` still held the three rows; its own checks were not run. The project's
own checks ran on trial-a and all passed (``ir-bumps`` VDD 1.50%, VSS 1.47%); on trial-b they
ran in the whole run of ``signoff-5.rst``. trial-c meets setup before the ECO and has the leaf
split that does not rest on routing, but its hold is 2 to 6 ps lower than trial-b's at every
corner, and it was judged after the release run had started on trial-b's flow.
