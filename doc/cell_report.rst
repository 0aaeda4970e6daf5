Cell list and Vt report
=======================

This report is written by ``scripts/cell_document.py`` (``make cell-document``) from the build of the
run recorded in runs/signoff-7.rst. It counts the instances of ``l2pf`` in the synthesized,
placed and final netlists and in the routed database, checks every cell against the
restricted cell list, and lists what each stage after synthesis added. Fill, decap, tap and
endcap cells are left out of every count, and the 20 register file macros too.

Instances by Vt
---------------

SLVT may make up at most 28% of the instances, and no excluded cell may appear.

==============================  =========  ==============  ==========  =============  ========  ========
snapshot                        instances  LVT             RVT         SLVT           excluded  left out
==============================  =========  ==============  ==========  =============  ========  ========
synthesized netlist             53,352     46,782 (87.7%)  0 (0.0%)    6,570 (12.3%)  0         0
placed netlist                  54,864     51,332 (93.6%)  148 (0.3%)  3,384 (6.2%)   0         4,378
clock tree database             56,091     51,725 (92.2%)  467 (0.8%)  3,899 (7.0%)   0         4,378
routed database before the ECO  56,490     50,822 (90.0%)  718 (1.3%)  4,950 (8.8%)   0         4,378
final netlist                   56,490     50,822 (90.0%)  718 (1.3%)  4,950 (8.8%)   0         357,215
routed database                 56,490     50,822 (90.0%)  718 (1.3%)  4,950 (8.8%)   0         357,215
==============================  =========  ==============  ==========  =============  ========  ========

Cells added after synthesis
---------------------------

Each stage's new instances are those whose names its database has and the one before it
lacks, grouped by the name prefix that the flow's steps give them. Cells that kept their
name but changed master (resizing and Vt swaps) are counted on their own line, and so are
the cells that a stage removed. Every added and every resized cell comes from the
restricted libraries, so none is excluded.

====================================  ==============  =============================================================  =====  =========================  =======================================
stage                                 names           step                                                           cells  Vt                         most used
====================================  ==============  =============================================================  =====  =========================  =======================================
global placement, scan and placement  place*          buffer of the placement repair (repair_design, repair_timing)  4,454  LVT 4252, SLVT 202         BUFx2_L 1785, BUFx6f_L 969, BUFx3_L 865
global placement, scan and placement  load's name     tie cell (repair_tie_fanout), named after its load             1,641  LVT 1641                   TIEHIx1_L 1280, TIELOx1_L 361
global placement, scan and placement  output*         port buffer (buffer_ports)                                     98     LVT 98                     BUFx2_L 98
global placement, scan and placement  input*          port buffer (buffer_ports, or insert_buffer on scan_en)        93     LVT 92, RVT 1              BUFx2_L 92, BUFx12_R 1
global placement, scan and placement  load_slew*      slew buffer of repair_design                                   91     RVT 91                     BUFx24_R 51, BUFx16f_R 40
global placement, scan and placement  wire*           long-wire buffer of repair_design                              52     LVT 4, RVT 48              BUFx24_R 36, BUFx16f_R 8, BUFx6f_L 4
global placement, scan and placement  rebuffer*       buffer of repair_timing                                        41     LVT 27, SLVT 14            BUFx2_L 23, BUFx6f_SL 8, BUFx2_SL 3
global placement, scan and placement  clone*          gate cloned by repair_timing                                   10     LVT 1, SLVT 9              BUFx6f_SL 4, BUFx4_SL 2, BUFx3_L 1
global placement, scan and placement  split*          buffer of repair_timing                                        4      SLVT 4                     BUFx6f_SL 3, BUFx3_SL 1
global placement, scan and placement  (same name)     resized or Vt-swapped, now                                     7,928  LVT 7424, RVT 8, SLVT 496  -
global placement, scan and placement  (gone)          removed by the stage's repair                                  4,972  LVT 1081, SLVT 3891        -
clock tree and its repair             clkbuf*         clock tree buffer (clock_tree_synthesis)                       437    LVT 437                    BUFx8_L 336, BUFx12_L 101
clock tree and its repair             hold*           hold buffer (repair_timing -hold)                              318    RVT 318                    BUFx2_R 318
clock tree and its repair             hold_scan*      hold buffer on a scan hop (cts_repair.tcl)                     296    LVT 296                    BUFx2_L 296
clock tree and its repair             clkgate_delay*  gated-branch balance buffer (cts.tcl)                          48     LVT 48                     BUFx2_L 48
clock tree and its repair             clkskew*        useful-skew buffer (cts.tcl)                                   44     LVT 44                     BUFx2_L 44
clock tree and its repair             other*          other name                                                     35     LVT 35                     BUFx2_L 30, BUFx12_L 5
clock tree and its repair             rebuffer*       buffer of repair_timing                                        33     LVT 17, SLVT 16            BUFx2_L 12, BUFx3_SL 6, BUFx2_SL 6
clock tree and its repair             clone*          gate cloned by repair_timing                                   16     RVT 1, SLVT 15             BUFx12f_SL 7, BUFx6f_SL 4, BUFx4_SL 3
clock tree and its repair             wire*           long-wire buffer of repair_design                              9      RVT 9                      BUFx12f_R 5, BUFx16f_R 4
clock tree and its repair             (same name)     resized or Vt-swapped, now                                     539    LVT 7, SLVT 532            -
clock tree and its repair             (gone)          removed by the stage's repair                                  9      RVT 9                      -
routing and its repair                hold*           hold buffer (repair_timing -hold)                              128    RVT 128                    BUFx2_R 128
routing and its repair                load_slew*      slew buffer of repair_design                                   116    LVT 16, RVT 99, SLVT 1     BUFx12f_R 65, BUFx16f_R 34, BUFx6f_L 16
routing and its repair                rebuffer*       buffer of repair_timing                                        73     LVT 41, SLVT 32            BUFx2_L 27, BUFx2_SL 12, BUFx6f_SL 10
routing and its repair                other*          other name                                                     39     LVT 29, RVT 6, SLVT 4      BUFx2_L 19, BUFx3_L 10, BUFx3_R 6
routing and its repair                wire*           long-wire buffer of repair_design                              29     LVT 5, RVT 24              BUFx16f_R 21, BUFx6f_L 3, BUFx12f_R 3
routing and its repair                clone*          gate cloned by repair_timing                                   14     SLVT 14                    BUFx4_SL 4, BUFx12f_SL 4, BUFx6f_SL 3
routing and its repair                (same name)     resized or Vt-swapped, now                                     1,075  LVT 9, SLVT 1066           -
====================================  ==============  =============================================================  =====  =========================  =======================================

The ECO swaps Vt flavours of the same footprint on the routed database and adds no cell.
On this build setup met its margin before the ECO, which chose no swap
(``eco: 0 swaps chosen`` in ``logs/5_2_eco.log``; ``5_2_eco_swaps.txt`` is empty).

The repair steps also report counts in the stage logs (``logs/`` in the build). A log line
counts one pass of its step, and the table above counts what the databases hold:

::

    3_1_global_place.log [INFO RSZ-0042] Inserted 377 tie TIELOx1_ASAP7_75t_L instances.
    3_1_global_place.log [INFO RSZ-0042] Inserted 1280 tie TIEHIx1_ASAP7_75t_L instances.
    3_1_global_place.log [INFO RSZ-0027] Inserted 76 BUFx2_ASAP7_75t_L input buffers.
    3_1_global_place.log [INFO RSZ-0028] Inserted 82 BUFx2_ASAP7_75t_L output buffers.
    3_1_global_place.log [INFO RSZ-0038] Inserted 711 buffers in 151 nets.
    3_1_global_place.log [INFO RSZ-0038] Inserted 208 buffers in 117 nets.
    3_place.log          [INFO RSZ-0038] Inserted 143 buffers in 7 nets.
    3_place.log          [INFO RSZ-0051] Resized 904 instances: 166 up, 0 up match, 0 down, 738 VT
    3_place.log          [INFO RSZ-0049] Cloned 10 instances.
    4_cts_repair.log     [INFO RSZ-0040] Inserted 33 buffers.
    4_cts_repair.log     [INFO RSZ-0051] Resized 671 instances: 143 up, 0 up match, 0 down, 528 VT
    4_cts_repair.log     [INFO RSZ-0049] Cloned 16 instances.
    4_cts_repair.log     cts: 296 buffers on scan hops
    4_cts_repair.log     [INFO RSZ-0032] Inserted 318 hold buffers.
    5_route.log          [INFO RSZ-0038] Inserted 153 buffers in 44 nets.
    5_route.log          [INFO RSZ-0040] Inserted 55 buffers.
    5_route.log          [INFO RSZ-0051] Resized 786 instances: 196 up, 0 up match, 0 down, 590 VT
    5_route.log          [INFO RSZ-0049] Cloned 13 instances.
    5_route.log          [INFO RSZ-0032] Inserted 34 hold buffers.
    5_route.log          [INFO RSZ-0038] Inserted 31 buffers in 16 nets.
    5_route.log          [INFO RSZ-0040] Inserted 18 buffers.
    5_route.log          [INFO RSZ-0051] Resized 525 instances: 38 up, 0 up match, 0 down, 487 VT
    5_route.log          [INFO RSZ-0049] Cloned 1 instances.
    5_route.log          [INFO RSZ-0032] Inserted 43 hold buffers.
