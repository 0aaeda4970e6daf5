Hand-off views of release 1.2: the keep-out open, early models, CI side by side
===============================================================================

Release 1.1's hand-off stopped the top in two places: its abstract obstructed every layer over
the whole outline, the northeast keep-out included, and its timing models had one
clock-to-output arc per output, the latest. This record gives the changes to the views stage
and its checks, the runs that judged them and the dry runs of CI. Every run is at eight threads
on the build of 21d08df, whose stages repeat those of release 1.1 to the last digit: setup
+16.70 ps after the tree, -40.84 ps at global route, +8.08 ps routed before the ECO, no swap
(``5_route_slack*.rpt``). Its global placement moved three cells out of the keep-out first
(``keepout-1.rst``); detailed placement had put them in the same places before.

Abstract
--------

``flow/views.tcl`` writes the abstract with ``write_abstract_lef -bloat_occupied_layers`` under
``build/l2pf/abstract/`` and rewrites its OBS section into ``views/l2pf.lef``:

- M1 to M4 and the implant layers (LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP): the block's own area,
  ``0 0 128.628 186.150`` and ``0 186.150 111.468 203.310``;
- M5 to M9: the whole outline, ``0 0 128.628 203.310``;
- OVERLAP, last: the two rectangles of the block's own area.

The floorplan check of the final database now counts what the block has over the keep-out above
M4 and judges the abstract by layer (``check_floorplan_final.log``)::

    wire shapes over the keep-out above M4: M5 signal 3, M5 supply 6, M6 signal 3, M6 supply 12,
      M7 supply 4, M8 supply 5, M9 supply 5
    abstract: keep-out (111.468, 186.150) to (128.628, 203.310) um; judged open there: M1, M2, M3,
      M4, OVERLAP, LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP; judged closed over the outline: M5, M6,
      M7, M8, M9
    check_floorplan: passed

An open layer fails when one of its shapes reaches into the keep-out or when any part of the
block's own area is left uncovered; a closed layer fails when any part of the outline is
uncovered. The bad inputs of ``make check-lef-case``, each seen to fail:

- the old case (``reg_ack`` on M4, the M3 obstruction removed, VDD on M8): ``abstract pin reg_ack
  is on M4, not M5``, ``the abstract has no M3 obstruction`` and 20 lines ``supply pin VDD has a
  shape on M8, not M9``;
- ``lef_keepout_obstructed``, M1 over the whole outline as in release 1.1: ``abstract obstructs
  M1 in the keep-out: 0 0 128.628 203.31``;
- ``lef_block_open``, M3 cut to its first rectangle: ``abstract leaves 1912.791 um2 of the
  block's own area open on M3`` (111.468 by 17.16 um).

What a top's placer reads was tried first on a 20 um test macro. With the kit's technology LEF
as it is (its OVERLAP layer commented out), OpenROAD warns ``ODB-0176 error: undefined layer
(OVERLAP) referenced`` and drops the shapes; when the OVERLAP layer came first in OBS, the M1
obstruction after it was dropped too, so the views stage writes it last. With a run-time copy of
the technology LEF whose three OVERLAP lines are restored, ``check_placement`` accepted an
inverter in the macro's open corner and refused one in its L. ``make abstract-top-check``
(``scripts/abstract_top_check.tcl``) does the same with the block's abstract in a top 10 um
larger each way (``abstract_top_check.log``)::

    probe outside the outline              at ( 131.598,  206.280): clear   (expected clear)
    probe keep-out, southwest corner       at ( 111.618,  186.300): clear   (expected clear)
    probe keep-out, northeast corner       at ( 128.250,  202.500): clear   (expected clear)
    probe keep-out, northwest corner       at ( 111.618,  202.500): clear   (expected clear)
    probe keep-out, southeast corner       at ( 128.250,  186.300): clear   (expected clear)
    probe keep-out, centre                 at ( 120.042,  194.670): clear   (expected clear)
    probe block, west of the keep-out      at ( 111.078,  202.500): refused (expected refused)
    probe block, south of the keep-out     at ( 128.250,  185.490): refused (expected refused)
    probe block, across the keep-out edge  at ( 111.348,  189.000): refused (expected refused)
    probe block, centre                    at (  64.260,  101.520): refused (expected refused)
    probe block, southwest corner          at (   0.162,    0.270): refused (expected refused)
    abstract_top_check: passed (l2pf.lef)

On the abstract as ``write_abstract_lef`` gives it, the five keep-out probes are refused and the
check fails with five ``FAIL`` lines (``check_abstract_top_bloated.log``, in ``make
check-lef-case``). "Refused" means that ``check_placement`` failed; the probe does not tell an
overlap from another placement error, but the probe outside the outline, which passes, shows
that the inverter is legal where nothing overlaps it.

Timing models
-------------

The first early model moved each output table of the latest model by the difference between the
earliest and the latest arrival at the port, both timed without derates in the corner's session.
``make timing-model-check`` failed it at SS: 98 earliest arcs lay 9.8 to 14.1 ps later than the
flat netlist without derates (``tr_ready`` 452.8 ps against 442.5), beyond the 7 ps bound. At FF
it passed, within the bound. The latest arcs were off by the same amount: ``tr_ready`` read
577.9 ps in the model and 565.0 ps flat without derates.

The wrapper showed why. The model's ``tr_ready`` pin has a capacitance of 6.13 fF (the block's
net behind the port), and OpenSTA adds it to the 5 fF load, so the arc is read at 11.13 fF,
where the table gives 577.9 ps. The table carries the arrival at the block's own net already, so
the load behind the port is counted twice. The model check's earlier reason for the latest arcs,
"about half of the 5% late derate", was wrong.

The views stage now sets every output table of both models by the same rule: at the pin's
capacitance plus the constraints' 5 fF, the latest model gives the latest arrival and the early
model the earliest, both timed without derates in that session; the table keeps its slope over
the load. The latest tables moved by -14.6 to -9.8 ps at SS, -9.6 to -6.9 at TT and -6.8 to -5.2
at FF (``7_views_*.log``). The model check holds every latest and earliest arc, like every setup
and hold, within 7 ps of the flat netlist without derates. Its summary lines at SS and FF::

    SS: largest difference within 5 ps: -4.4 ps; 355 listed, 0 failing
    derate       157 listed,  -35.3 to  -7.4 ps (setup and hold, no OCV in the model)
    late_derate   98 listed,  -28.3 to  -9.2 ps (latest clock-to-output, no OCV in the model)
    early_derate  98 listed,    8.5 to  23.0 ps (earliest clock-to-output, no OCV in the model)
    reset_hold     2 listed, no arc
    FF: largest difference within 5 ps: 5.0 ps; 343 listed, 0 failing
    derate       156 listed,  -18.7 to  -5.2 ps
    late_derate   98 listed,  -15.8 to  -5.0 ps
    early_derate  87 listed,    5.0 to  13.1 ps
    reset_hold     2 listed, no arc

Against the flat netlist without derates, setup is within -6.2 to 0.6 ps and hold within 0.2 to
5.6 ps at SS (-2.4 to 2.1 and -1.5 to 2.3 ps at FF), and every latest and earliest arc within 0.05
ps at both corners, since the check's load is the load that the tables are set at. At
``tr_ready`` the early model gives 442.5 ps at SS, 122.5 ps before the latest; the model of
release 1.1 gave 562.6 ps there.

``make timing-model-check-case`` fails on each of its three bad inputs: the setup of
``tr_addr[5]`` moved by +40 ps (35.6 ps from the flat netlist without derates) and by -20 ps
(-24.4 ps), and the clock-to-output of ``tr_ready`` in the SS early model moved by -20 ps, which
lies 2.1 ps from the flat netlist with OCV, inside the 5 ps tolerance, and fails only on the
7 ps bound (-20.0 ps).

CI
--

``make test`` runs two branches side by side: the bench, model and reset checks at six jobs, and
the flow at eight threads, in which the cell report's bad-input case and the checks of the global
placement and its scan chains run beside the detailed placement. Dry runs of ``.ci/run`` in
clean clones with an empty HOME on this machine (15 cores)::

    21d08df  branches side by side, beside a flow run at 8 threads        CI EXIT 0 after 1645 s
    f6035f2  global-placement checks beside placement, beside routing     CI EXIT 0 after 1361 s
    a6e5265  the same, beside a routing run at lowered priority           CI EXIT 0 after 1674 s
    1c11629  global-placement checks three at a time, alone               CI EXIT 0 after 1515 s

Each printed ``test: 11 passed, 0 failed``. In the run of a6e5265 the checks of the global
placement ran one after another for 13.6 minutes while the detailed placement took 8.3; from
1c11629 on they run three at a time and end before the placement does. In the last run, alone on
the machine, the stages set the time: lib 0.4 minutes, synthesis 1.8, floorplan 1.9, global
placement 11.7, placement 8.5, and the floorplan check of the detailed placement 0.3; the bench
branch ended in its first five minutes. Global placement is mostly one thread (its timing-driven
repair) and took 7.9 to 12.2 minutes in the runs of this record, so CI's time moves with the
machine. The dry run of 349bdac took 27 minutes beside a flow run (``release-2.rst``). Near 20
minutes was not reached: that would need a shorter global placement or placement, which changes
the build that sign-off judges.

Not done
--------

- The model check reads the models at the 5 fF that their tables are set at. How the tables'
  slope over the load compares with the flat netlist at other loads was not measured.
- The top's global placer was not run with the OVERLAP footprint; the probe covers the
  placement check, which the detailed placer shares.
- The models still carry no OCV of their own; the top applies its derates to them.
