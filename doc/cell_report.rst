Cell list and Vt report
=======================

This report is written by ``scripts/cell_document.py`` (``make cell-document``) from the build of the
run recorded in runs/signoff-5.rst. It counts the instances of ``l2pf`` in the synthesized,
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
clock tree database             55,051     50,925 (92.5%)  529 (1.0%)  3,597 (6.5%)   0         4,378
routed database before the ECO  55,351     50,120 (90.5%)  750 (1.4%)  4,481 (8.1%)   0         4,378
final netlist                   55,351     50,102 (90.5%)  750 (1.4%)  4,499 (8.1%)   0         359,456
routed database                 55,351     50,102 (90.5%)  750 (1.4%)  4,499 (8.1%)   0         359,456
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
clock tree and its repair             clkbuf*         clock tree buffer (clock_tree_synthesis)                       435    LVT 435                     BUFx8_L 328, BUFx12_L 107
clock tree and its repair             hold_scan*      hold buffer on a scan hop (cts_repair.tcl)                     411    LVT 411                     BUFx2_L 411
clock tree and its repair             hold*           hold buffer (repair_timing -hold)                              377    RVT 377                     BUFx2_R 377
clock tree and its repair             clkskew*        useful-skew buffer (cts.tcl)                                   322    LVT 322                     BUFx2_L 322
clock tree and its repair             clkgate_delay*  gated-branch balance buffer (cts.tcl)                          53     LVT 53                      BUFx2_L 53
clock tree and its repair             other*          other name                                                     39     LVT 39                      BUFx2_L 33, BUFx12_L 6
clock tree and its repair             rebuffer*       buffer of repair_timing                                        15     LVT 8, SLVT 7               BUFx2_L 7, BUFx6f_SL 3, BUFx6f_L 1
clock tree and its repair             wire*           long-wire buffer of repair_design                              7      RVT 7                       BUFx12f_R 4, BUFx16f_R 3
clock tree and its repair             clone*          gate cloned by repair_timing                                   1      SLVT 1                      BUFx2_SL 1
clock tree and its repair             (same name)     resized or Vt-swapped, now                                     635    LVT 28, SLVT 607            -
clock tree and its repair             (gone)          removed by the stage's repair                                  11     LVT 1, RVT 10               -
routing and its repair                load_slew*      slew buffer of repair_design                                   145    LVT 21, RVT 124             BUFx12f_R 94, BUFx16f_R 30, BUFx6f_L 19
routing and its repair                hold*           hold buffer (repair_timing -hold)                              66     RVT 66                      BUFx2_R 66
routing and its repair                other*          other name                                                     40     LVT 31, RVT 6, SLVT 3       BUFx2_L 30, BUFx3_R 6, BUFx6f_SL 2
routing and its repair                wire*           long-wire buffer of repair_design                              29     LVT 2, RVT 27               BUFx16f_R 23, BUFx12f_R 4, BUFx6f_L 1
routing and its repair                rebuffer*       buffer of repair_timing                                        16     LVT 12, SLVT 4              BUFx2_L 10, BUFx3_SL 3, BUFx3_L 2
routing and its repair                clone*          gate cloned by repair_timing                                   4      SLVT 4                      BUFx8_SL 2, BUFx4f_SL 2
routing and its repair                (same name)     resized or Vt-swapped, now                                     947    LVT 21, RVT 2, SLVT 924     -
ECO and finish                        (same name)     resized or Vt-swapped, now                                     18     SLVT 18                     -
====================================  ==============  =============================================================  =====  ==========================  ========================================

The ECO swaps Vt flavours of the same footprint on the routed database and adds no cell.
Its list (``5_2_eco_swaps.txt`` in the build):

==========  =====================  ======================
instance    before                 after
==========  =====================  ======================
_53461_     NAND2x1p5_ASAP7_75t_L  NAND2x1p5_ASAP7_75t_SL
_60549_     AO21x1_ASAP7_75t_L     AO21x1_ASAP7_75t_SL
_60602_     OR3x1_ASAP7_75t_L      OR3x1_ASAP7_75t_SL
_67539_     OA22x2_ASAP7_75t_L     OA22x2_ASAP7_75t_SL
_67540_     AO21x1_ASAP7_75t_L     AO21x1_ASAP7_75t_SL
_67570_     OA222x2_ASAP7_75t_L    OA222x2_ASAP7_75t_SL
_67571_     OAI21x1_ASAP7_75t_L    OAI21x1_ASAP7_75t_SL
_67572_     XNOR2x2_ASAP7_75t_L    XNOR2x2_ASAP7_75t_SL
_67796_     AO21x1_ASAP7_75t_L     AO21x1_ASAP7_75t_SL
_71317_     AO21x1_ASAP7_75t_L     AO21x1_ASAP7_75t_SL
_71318_     OA21x2_ASAP7_75t_L     OA21x2_ASAP7_75t_SL
_71321_     OA222x2_ASAP7_75t_L    OA222x2_ASAP7_75t_SL
_71322_     NOR2x1_ASAP7_75t_L     NOR2x1_ASAP7_75t_SL
place8841   BUFx3_ASAP7_75t_L      BUFx3_ASAP7_75t_SL
place10094  BUFx3_ASAP7_75t_L      BUFx3_ASAP7_75t_SL
place10093  BUFx5_ASAP7_75t_L      BUFx5_ASAP7_75t_SL
place8837   BUFx2_ASAP7_75t_L      BUFx2_ASAP7_75t_SL
place11343  BUFx3_ASAP7_75t_L      BUFx3_ASAP7_75t_SL
==========  =====================  ======================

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
    4_cts_repair.log     [INFO RSZ-0040] Inserted 15 buffers.
    4_cts_repair.log     [INFO RSZ-0051] Resized 706 instances: 119 up, 0 up match, 0 down, 587 VT
    4_cts_repair.log     [INFO RSZ-0049] Cloned 1 instances.
    4_cts_repair.log     cts: 411 buffers on scan hops
    4_cts_repair.log     [INFO RSZ-0032] Inserted 268 hold buffers.
    5_route.log          [INFO RSZ-0038] Inserted 200 buffers in 39 nets.
    5_route.log          [INFO RSZ-0040] Inserted 14 buffers.
    5_route.log          [INFO RSZ-0051] Resized 693 instances: 113 up, 0 up match, 0 down, 580 VT
    5_route.log          [INFO RSZ-0049] Cloned 4 instances.
    5_route.log          [INFO RSZ-0032] Inserted 50 hold buffers.
    5_route.log          [INFO RSZ-0038] Inserted 14 buffers in 7 nets.
    5_route.log          [INFO RSZ-0040] Inserted 2 buffers.
    5_route.log          [INFO RSZ-0051] Resized 363 instances: 22 up, 0 up match, 0 down, 341 VT
    5_route.log          [INFO RSZ-0032] Inserted 16 hold buffers.
    5_2_eco.log          [INFO RSZ-0051] Resized 18 instances: 0 up, 0 up match, 0 down, 18 VT
