Routing of the clock tree database
==================================

This run read ``4_cts.odb`` of the cts-5 run (see ``cts-1.rst``) and ran ``flow/route.tcl`` at
eight threads, outside make. Global-route figures are at SS and FF with global-route parasitics.

Global route
------------

Signals on M2 to M7 (M1 for pins), clock nets on M4 to M7, a 0.25 adjustment on every layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              612790        144044           23.51%             0 /  0 /  0
    M3              803156        273851           34.10%             0 /  0 /  0
    M4              619567         72976           11.78%             0 /  0 /  0
    M5              632227        112190           17.75%             0 /  0 /  0
    M6              404136         22677            5.61%             0 /  0 /  0
    M7              471328          9831            2.09%             0 /  0 /  0
    Total          3543204        635569           17.94%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 465400 um

Repair after global route
-------------------------

The trial's repair printed no iteration in eight minutes, from a tree that missed setup by 64 ps.
This tree met setup, so the repair after global route is bounded (the worst tenth of the failing
endpoints, four passes) and took six minutes in all::

    route: repair at 06:01:31
    [INFO RSZ-0094] Found 1786 endpoints with setup violations.
    [INFO RSZ-0099] Repairing 178 out of 1786 (10.00%) violating endpoints...
        final |  1 | 370 | 13 | 1 | 11 | +0.0% |  0.067 | ... |  0.0 | 0 |
    [INFO RSZ-0046] Found 134 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 131 hold buffers.
    route: legalization at 06:07:16

==============================  ==========  =========  =========  =========
global route (ps / ns)          SS setup    SS hold    FF setup   FF hold
==============================  ==========  =========  =========  =========
before repair                   -42.9 / -27.4  +19.0   +296.8     +7.8
after repair and legalization   -11.7 / -0.11  +20.0   +298.4     +12.1
==============================  ==========  =========  =========  =========

Global-route parasitics read 43 ps worse than the placement estimate of the tree stage (+1.75 ps);
legalization of the repaired cells took back 12 ps of the repair.

Detailed route
--------------

::

    route: detailed route at 06:08:03
    [INFO DRT-0199]   Number of violations = 19739.
    [INFO DRT-0199]   Number of violations = 3153.
    [INFO DRT-0199]   Number of violations = 2401.
    [INFO DRT-0199]   Number of violations = 50.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.
    route: done at 06:49:49
    Total wire length = 377153 um.
    Total number of vias = 603095.

The router reached 0 violations in 41.8 minutes. No signal wire lies above M7 (M6 13,545 um,
M7 7,363 um, M8 and M9 none).

Extracted timing
----------------

With the platform's extraction rules, each corner reading the SPEF on its own:

==========================  ==========  =========  =========  =========
routed (ps / ns)            SS setup    SS hold    FF setup   FF hold
==========================  ==========  =========  =========  =========
extracted                   -32.4 / -6.06  +18.2   +324.8     +8.1
==========================  ==========  =========  =========  =========

The worst paths run from ``u_table.m_addr[6]_reg`` (clocked at 291 ps) through about 1,090 ps
of logic into the state banks' ``ren_in`` and the stream set valid flops; the macro captures at
242 ps (early), since the macros sit a level up the tree for their reads. 61 pins break the
320 ps slew limit by up to 19 ps, all on nets of the same table logic.

A repair round after detailed routing was tried next (below); it is not part of the flow.

Finish
------

``flow/finish.tcl`` placed 443,081 fillers of the three flavours, wrote ``6_final.odb``, DEF and
netlist, and streamed the GDS with KLayout from the platform's layer map, the LEF paths taken
relative to the DEF's real folder (the build folder is a link), cells kept as instances::

    core             27080.0 um2
    cells             7373.6 um2
    taps               133.8 um2
    macros            4681.6 um2
    logic cells        54343
    utilization         45.0 %
    stream_gds: fakeregfile_64x64 has no GDS and stays empty
    stream_gds: wrote /var/cache/l2pf/build/flowx/6_final.gds with 143 cells

A first test of the stream script on the placed DEF, with LEF paths relative to the linked
folder, read no LEF at all ("Macro not found in LEF file ... creating dummy macro") and still
wrote a GDS. The script now resolves the paths from the DEF's real folder, fails when a LEF is
not found there, and fails when any cut layer from V1 to V8 is empty.

The cell report of the final netlist and of the routed database: 54,343 instances counted, 0
excluded, LVT 92.5%, RVT 1.1%, SLVT 6.3%. ``scripts/check_floorplan.tcl`` passes on
``6_final.odb`` (fill is now left out of the utilization).

Repair after detailed route
---------------------------

A repair script ran on a copy of the routed database: extraction, one repair round on the
extracted parasitics (design, setup, hold), legalization, removal of the wires of every net on a
new, resized or moved cell, and an incremental global and detailed route. On the extracted parasitics,
``repair_design`` found 3 slew violations (2 buffers), the setup repair resized 23 cells (17 Vt
swaps) and reported WNS +1.1 ps on its own estimate of the changed nets, and the hold repair
added 177 buffers (174 endpoints). The wires of 433 of the 612 nets on changed cells were
removed before the incremental route::

    route_repair: repair at 06:55:45
    [INFO RSZ-0034] Found 3 slew violations.
    [INFO RSZ-0094] Found 488 endpoints with setup violations.
    [INFO RSZ-0046] Found 174 endpoints with hold violations.
    route_repair: 612 nets on changed cells, 433 wires removed
    route_repair: detailed route at 07:00:49

The incremental detailed route then crashed after 40 minutes (the machine was shared with two
other flow runs)::

    Error: checkConnectivity break, net tr_addr[14]
    rc=139

``tr_addr[14]`` is an input port net, on which the repair may have put a buffer; why its wire
broke was not found. The script was taken out of the flow, so routing still ends with the
extracted reports of the unrepaired database.
