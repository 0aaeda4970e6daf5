Cell list and Vt report
=======================

This report is written by ``scripts/cell_document.py`` (``make cell-document``) from the build of the
run recorded in runs/signoff-3.rst. It counts the instances of ``l2pf`` in the synthesized,
placed and final netlists and in the routed database, checks every cell against the
restricted cell list, and lists what each stage after synthesis added. Fill, decap, tap and
endcap cells are left out of every count, and the 20 register file macros too.

Instances by Vt
---------------

SLVT may make up at most 28% of the instances, and no excluded cell may appear.

==============================  =========  ==============  ==========  =============  ========  ========
snapshot                        instances  LVT             RVT         SLVT           excluded  left out
==============================  =========  ==============  ==========  =============  ========  ========
synthesized netlist             50,620     44,658 (88.2%)  0 (0.0%)    5,962 (11.8%)  0         0
placed netlist                  53,402     50,213 (94.0%)  155 (0.3%)  3,034 (5.7%)   0         4,378
clock tree database             57,506     53,683 (93.4%)  539 (0.9%)  3,284 (5.7%)   0         4,378
routed database before the ECO  57,645     52,779 (91.6%)  654 (1.1%)  4,212 (7.3%)   0         4,378
final netlist                   57,645     52,771 (91.5%)  654 (1.1%)  4,220 (7.3%)   0         355,016
routed database                 57,645     52,771 (91.5%)  654 (1.1%)  4,220 (7.3%)   0         355,016
==============================  =========  ==============  ==========  =============  ========  ========

Cells added after synthesis
---------------------------

Each stage's new instances are those whose names its database has and the one before it
lacks, grouped by the name prefix that the flow's steps give them. Cells that kept their
name but changed master (resizing and Vt swaps) are counted on their own line, and so are
the cells that a stage removed. Every added and every resized cell comes from the
restricted libraries, so none is excluded.

====================================  ==============  =============================================================  =====  ==========================  ========================================
stage                                 names           step                                                           cells  Vt                          most used
====================================  ==============  =============================================================  =====  ==========================  ========================================
global placement, scan and placement  place*          buffer of the placement repair (repair_design, repair_timing)  5,273  LVT 5086, SLVT 187          BUFx2_L 2206, BUFx6f_L 1524, BUFx3_L 816
global placement, scan and placement  load's name     tie cell (repair_tie_fanout), named after its load             1,641  LVT 1641                    TIEHIx1_L 1280, TIELOx1_L 361
global placement, scan and placement  output*         port buffer (buffer_ports)                                     98     LVT 98                      BUFx2_L 98
global placement, scan and placement  input*          port buffer (buffer_ports, or insert_buffer on scan_en)        93     LVT 92, RVT 1               BUFx2_L 92, BUFx12_R 1
global placement, scan and placement  load_slew*      slew buffer of repair_design                                   80     LVT 1, RVT 79               BUFx24_R 42, BUFx16f_R 37, BUFx6f_L 1
global placement, scan and placement  wire*           long-wire buffer of repair_design                              60     RVT 60                      BUFx24_R 46, BUFx16f_R 9, BUFx12f_R 5
global placement, scan and placement  rebuffer*       buffer of repair_timing                                        10     LVT 9, SLVT 1               BUFx2_L 8, BUFx6f_SL 1, BUFx6f_L 1
global placement, scan and placement  (same name)     resized or Vt-swapped, now                                     7,604  LVT 7345, RVT 15, SLVT 244  -
global placement, scan and placement  (gone)          removed by the stage's repair                                  4,473  LVT 1138, SLVT 3335         -
clock tree and its repair             hold_scan*      hold buffer on a scan hop (cts_repair.tcl)                     2,902  LVT 2902                    BUFx2_L 2902
clock tree and its repair             clkbuf*         clock tree buffer (clock_tree_synthesis)                       435    LVT 435                     BUFx8_L 344, BUFx12_L 91
clock tree and its repair             hold*           hold buffer (repair_timing -hold)                              384    RVT 384                     BUFx2_R 384
clock tree and its repair             clkskew*        useful-skew buffer (cts.tcl)                                   313    LVT 313                     BUFx2_L 313
clock tree and its repair             clkgate_delay*  gated-branch balance buffer (cts.tcl)                          53     LVT 53                      BUFx2_L 53
clock tree and its repair             rebuffer*       buffer of repair_timing                                        11     LVT 9, SLVT 2               BUFx2_L 6, BUFx6f_L 2, BUFx6f_SL 1
clock tree and its repair             other*          other name                                                     6      LVT 6                       BUFx12_L 6
clock tree and its repair             (same name)     resized or Vt-swapped, now                                     313    LVT 27, SLVT 286            -
routing and its repair                hold*           hold buffer (repair_timing -hold)                              121    RVT 121                     BUFx2_R 121
routing and its repair                rebuffer*       buffer of repair_timing                                        12     LVT 8, SLVT 4               BUFx2_L 6, BUFx3_SL 2, BUFx6f_L 1
routing and its repair                clone*          gate cloned by repair_timing                                   6      RVT 1, SLVT 5               BUFx4_SL 3, BUFx4f_SL 1, BUFx8_SL 1
routing and its repair                (same name)     resized or Vt-swapped, now                                     1,003  LVT 13, SLVT 990            -
ECO and finish                        (same name)     resized or Vt-swapped, now                                     8      SLVT 8                      -
====================================  ==============  =============================================================  =====  ==========================  ========================================

The ECO swaps Vt flavours of the same footprint on the routed database and adds no cell.
Its list (``5_2_eco_swaps.txt`` in the build):

==========  ==================  ===================
instance    before              after
==========  ==================  ===================
_54517_     AO21x2_ASAP7_75t_L  AO21x2_ASAP7_75t_SL
_54520_     AO21x2_ASAP7_75t_L  AO21x2_ASAP7_75t_SL
_54525_     OA21x2_ASAP7_75t_L  OA21x2_ASAP7_75t_SL
_60602_     OR3x1_ASAP7_75t_L   OR3x1_ASAP7_75t_SL
place7295   BUFx6f_ASAP7_75t_L  BUFx6f_ASAP7_75t_SL
_64356_     AO21x2_ASAP7_75t_L  AO21x2_ASAP7_75t_SL
place11268  BUFx2_ASAP7_75t_L   BUFx2_ASAP7_75t_SL
place11343  BUFx3_ASAP7_75t_L   BUFx3_ASAP7_75t_SL
==========  ==================  ===================

The repair steps also report counts in the stage logs (``logs/`` in the build). A log line
counts one pass of its step, and the table above counts what the databases hold:

::

    3_1_global_place.log [INFO RSZ-0042] Inserted 377 tie TIELOx1_ASAP7_75t_L instances.
    3_1_global_place.log [INFO RSZ-0042] Inserted 1280 tie TIEHIx1_ASAP7_75t_L instances.
    3_1_global_place.log [INFO RSZ-0027] Inserted 76 BUFx2_ASAP7_75t_L input buffers.
    3_1_global_place.log [INFO RSZ-0028] Inserted 82 BUFx2_ASAP7_75t_L output buffers.
    3_1_global_place.log [INFO RSZ-0038] Inserted 639 buffers in 128 nets.
    3_1_global_place.log [INFO RSZ-0038] Inserted 94 buffers in 58 nets.
    3_place.log          [INFO RSZ-0038] Inserted 140 buffers in 6 nets.
    3_place.log          [INFO RSZ-0040] Inserted 10 buffers.
    3_place.log          [INFO RSZ-0051] Resized 569 instances: 116 up, 0 up match, 0 down, 453 VT
    4_cts_repair.log     [INFO RSZ-0040] Inserted 11 buffers.
    4_cts_repair.log     [INFO RSZ-0051] Resized 369 instances: 98 up, 0 up match, 0 down, 271 VT
    4_cts_repair.log     cts: 2902 buffers on scan hops
    4_cts_repair.log     [INFO RSZ-0032] Inserted 163 hold buffers.
    5_route.log          [INFO RSZ-0040] Inserted 12 buffers.
    5_route.log          [INFO RSZ-0051] Resized 1087 instances: 139 up, 0 up match, 0 down, 948 VT
    5_route.log          [INFO RSZ-0049] Cloned 6 instances.
    5_route.log          [INFO RSZ-0032] Inserted 109 hold buffers.
    5_2_eco.log          [INFO RSZ-0051] Resized 8 instances: 0 up, 0 up match, 0 down, 8 VT
