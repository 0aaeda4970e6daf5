Keep-out at global placement
============================

The records of release 1.1 (``closure-2.rst``, ``doc/release.rst``, the README) said that the
keep-out had no placement blockage and that the global placer therefore left three cells over
it. The first half was wrong: ``flow/floorplan.tcl`` creates one (``odb::dbBlockage_create`` on
the keep-out box) and the floorplan check has required it since the first floorplan. This record
finds why the global placer still left cells there and gives the fix. Both runs below are at
eight threads.

The cells
---------

The global placement of the flow of release 1.1, rebuilt from an empty build folder on commit
2675a75 (``make global_place NUM_THREADS=8``), left the same three cells that the dry run of CI
found on the build of release 1.1. A script read the blockage and the cells from
``3_1_global_place.odb``::

    blockage 111468 186150 128628 203310 soft 0 maxdens 0.0
    place9450 BUFx2_ASAP7_75t_L  112402 193727 112672 193997
    _61774_   AOI211x1_ASAP7_75t_L 110907 187100 111555 187370
    _61782_   OA211x2_ASAP7_75t_L  111127 188275 111559 188545
    rows above the keep-out's south edge end at x 111456

(coordinates in nm). Against the four causes that come to mind:

- The blockage is read. It is hard (not soft) with a maximum density of 0, and the global placer
  turns blocked and rowless areas into fixed dummy instances that fill their bins (GPL-0009,
  2,800 dummy instances in its log).
- It is not soft.
- The cut rows end one site west of the box (x 111.456 um), so no row reaches into it.
- The box covers the core's northeast 15 um square and the margin up to the die corner; the
  global placer's core box ends at the core's edge, inside the keep-out, so the margin changes
  nothing.

The cause is the global placer's method. It keeps cells out of a blocked area only through the
density penalty of the bins there, and it stops at an overflow of 10%. Two cells lie 0.087 and
0.091 um over the box's west edge, less than two sites. The third, ``place9450``, is a buffer of
the timing-driven repair inside global placement (its name is that repair's); it lies wholly
inside, 0.93 um east of the west edge and 7.58 um above the south edge. Detailed placement, which
places only on rows, moved all three out on every build that went further.

Fix
---

``flow/global_place.tcl`` now moves each movable cell that overlaps a hard placement blockage,
after ``global_placement``, to the nearer of the blockage's west and south edges, and prints each
move. On the build of release 1.2 (log ``3_1_global_place.log``)::

    global_place: moved place9450 (BUFx2_ASAP7_75t_L) 1.204 um out of the blockage
    global_place: moved _61774_ (AOI211x1_ASAP7_75t_L) 0.087 um out of the blockage
    global_place: moved _61782_ (OA211x2_ASAP7_75t_L) 0.091 um out of the blockage
    global_place: 3 cells moved out of placement blockages, the largest move 1.204 um

Scan stitching and the floorplan check read the global placement after the move. ``make test``
runs the floorplan check on it again (``check-floorplan-global``), beside the check on the
detailed placement, and both passed in the dry runs of CI on 21d08df and its successor.

Not done
--------

- The move is the smallest one that clears the box; it does not look for free space, and a
  moved cell may overlap another until detailed placement legalizes it, as any global placement
  does.
- Lowering the global placer's target overflow, which might keep cells out without a move, was
  not tried: it changes every placement and gives no bound.
