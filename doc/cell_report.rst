Cell list and Vt report
=======================

This report is written by ``scripts/cell_document.py`` (``make cell-document``) from the build of the
run recorded in runs/signoff-4.rst. It counts the instances of ``l2pf`` in the synthesized,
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
clock tree database             55,004     50,968 (92.7%)  525 (1.0%)  3,511 (6.4%)   0         4,378
routed database before the ECO  55,084     50,242 (91.2%)  579 (1.1%)  4,263 (7.7%)   0         4,378
final netlist                   55,084     50,241 (91.2%)  579 (1.1%)  4,264 (7.7%)   0         361,219
routed database                 55,084     50,241 (91.2%)  579 (1.1%)  4,264 (7.7%)   0         361,219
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
clock tree and its repair             clkbuf*         clock tree buffer (clock_tree_synthesis)                       435    LVT 435                     BUFx8_L 344, BUFx12_L 91
clock tree and its repair             hold_scan*      hold buffer on a scan hop (cts_repair.tcl)                     383    LVT 383                     BUFx2_L 383
clock tree and its repair             hold*           hold buffer (repair_timing -hold)                              371    RVT 371                     BUFx2_R 371
clock tree and its repair             clkskew*        useful-skew buffer (cts.tcl)                                   313    LVT 313                     BUFx2_L 313
clock tree and its repair             clkgate_delay*  gated-branch balance buffer (cts.tcl)                          53     LVT 53                      BUFx2_L 53
clock tree and its repair             other*          other name                                                     33     LVT 33                      BUFx2_L 27, BUFx12_L 6
clock tree and its repair             rebuffer*       buffer of repair_timing                                        15     LVT 10, SLVT 5              BUFx2_L 7, BUFx6f_SL 2, BUFx6f_L 2
clock tree and its repair             wire*           long-wire buffer of repair_design                              9      RVT 9                       BUFx16f_R 5, BUFx12f_R 4
clock tree and its repair             clone*          gate cloned by repair_timing                                   1      SLVT 1                      BUFx2_SL 1
clock tree and its repair             (same name)     resized or Vt-swapped, now                                     555    LVT 33, SLVT 522            -
clock tree and its repair             (gone)          removed by the stage's repair                                  11     LVT 1, RVT 10               -
routing and its repair                hold*           hold buffer (repair_timing -hold)                              53     RVT 53                      BUFx2_R 53
routing and its repair                rebuffer*       buffer of repair_timing                                        19     LVT 12, SLVT 7              BUFx2_L 10, BUFx3_SL 4, BUFx6f_L 1
routing and its repair                clone*          gate cloned by repair_timing                                   8      RVT 2, SLVT 6               BUFx4_SL 3, BUFx4f_SL 1, BUFx16f_R 1
routing and its repair                (same name)     resized or Vt-swapped, now                                     827    LVT 21, SLVT 806            -
ECO and finish                        (same name)     resized or Vt-swapped, now                                     1      SLVT 1                      -
====================================  ==============  =============================================================  =====  ==========================  ========================================

The ECO swaps Vt flavours of the same footprint on the routed database and adds no cell.
Its list (``5_2_eco_swaps.txt`` in the build):

==========  =================  ==================
instance    before             after
==========  =================  ==================
place11343  BUFx3_ASAP7_75t_L  BUFx3_ASAP7_75t_SL
==========  =================  ==================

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
    4_cts_repair.log     [INFO RSZ-0051] Resized 626 instances: 122 up, 0 up match, 0 down, 504 VT
    4_cts_repair.log     [INFO RSZ-0049] Cloned 1 instances.
    4_cts_repair.log     cts: 383 buffers on scan hops
    4_cts_repair.log     [INFO RSZ-0032] Inserted 257 hold buffers.
    5_route.log          [INFO RSZ-0040] Inserted 19 buffers.
    5_route.log          [INFO RSZ-0051] Resized 756 instances: 135 up, 0 up match, 0 down, 621 VT
    5_route.log          [INFO RSZ-0049] Cloned 8 instances.
    5_route.log          [INFO RSZ-0032] Inserted 34 hold buffers.
    5_route.log          [INFO RSZ-0051] Resized 157 instances: 3 up, 0 up match, 0 down, 154 VT
    5_route.log          [INFO RSZ-0032] Inserted 19 hold buffers.
    5_2_eco.log          [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
