Integration notes
=================

These notes are for the team that places ``l2pf``, the L2 multi-stride prefetch engine, in the
core's L2 partition. The block is one hard macro of 128.628 by 203.31 um with its training and
request ports on the west edge, its register port on the north edge and its scan ports on the
south edge. Port behaviour is in the interface notes (doc/interface.rst), and the floorplan and
clocking in the plan (doc/plan.rst). Every figure below comes from the build of the run recorded
in runs/signoff-7.rst unless it names another run.

Views
-----

``make views`` writes every view from the final database under ``build/l2pf/views``, and ``make
handoff`` copies the abstract and the timing models into ``views/`` of the repository.

==========================  =============================================================
view                        use
==========================  =============================================================
``l2pf.gds``                layout for the top's GDS merge (copy of the finish stage's)
``l2pf.lef``                abstract for the top's floorplan, placement and routing, with
                            the keep-out open on M1 to M4 (committed; see Keep-out)
``l2pf_SS.lib``             timing model for max analysis (setup) at the slow corner
                            (committed)
``l2pf_SS_early.lib``       early model for min analysis (hold) at the slow corner
                            (committed)
``l2pf_TT.lib``,            the same at the typical corner, also for power (committed)
``l2pf_TT_early.lib``
``l2pf_FF.lib``,            the same at the fast corner (committed)
``l2pf_FF_early.lib``
``l2pf.v``                  flat netlist without fill and taps, for flat timing
``l2pf_SS.spef`` and so on  parasitics of each corner, for flat timing with ``l2pf.v``
``l2pf_func.sdc``           the block's own functional constraints, for flat timing
``l2pf_shift.sdc``          the block's own shift-mode constraints, for flat timing
==========================  =============================================================

Which view to read in which mode:

- Functional mode, while the top is planned and built: at each corner the latest model for max
  analysis and the early model for min analysis (``read_liberty -max l2pf_FF.lib`` and
  ``read_liberty -min l2pf_FF_early.lib`` in OpenSTA), SS for setup and FF for hold. A tool that
  reads one model for both analyses must read the early model for hold. The models are written
  from the functional constraints only.
- Functional mode at the top's sign-off: the flat netlist with the SPEF of each corner and the
  block's ``l2pf_func.sdc`` loaded beside the top's constraints, because the models carry no
  OCV derate of their own (Timing models).
- Shift mode: the flat netlist and ``l2pf_shift.sdc`` alone. The models carry the scan ports
  with ``scan_en`` at 0, which is not the shift path.

Ports and timing
----------------

The tables below are written by a script from the views. Budgets count from the mean clock
arrival at the block's registers, as the specification sets them. Every port that switches is
driven from, or goes into, a flop next to its pin. The three handshake outputs are also forced
low by the raw reset of their own domain (``tr_ready`` and ``pf_req_valid`` by ``rst_n``,
``reg_ack`` by ``reg_rst_n``), so they fall as soon as that reset pin falls.

.. include:: integration_tables.rst

Timing models
~~~~~~~~~~~~~

Each corner has two models, written in the same session from the same database: the latest
model (``l2pf_SS.lib``) for max analysis and the early model (``l2pf_SS_early.lib``) for min
analysis. They differ only in the tables of the output arcs. OpenROAD's model writer gives each
output one arc, from the latest path, and its table, read back at the constraints' 5 fF, counts
the output pin's own capacitance into the load a second time, up to 15 ps late at SS. The views
stage therefore sets each output table of the latest model to the latest arrival and each of the
early model to the earliest arrival, both timed without derates in that session at 5 fF; the
output's driver gives the table's slope over the load (runs/views-2.rst).

We compare both models with the flat netlist at SS and FF in ``make timing-model-check``
(runs/views-2.rst). Every setup, hold, latest and earliest arc must lie within 7 ps of the flat
netlist timed without derates, and a difference above 5 ps from the flat netlist with 5% OCV
fails unless it has one of these causes, which the top must allow for:

- The models carry no OCV derate. Against the flat netlist with 5% OCV, setup and hold at the
  inputs read up to 35 ps smaller at SS (19 ps at FF), the latest clock-to-output up to 28 ps
  earlier (16 ps at FF) and the earliest up to 23 ps later (13 ps at FF). The top applies its
  own derates to the models as to any cell; the table above gives both sides.
- ``rst_n`` and ``reg_rst_n`` have no hold arc, because the constraints give the asynchronous
  reset pins none.

Hold at the block's outputs can be timed from the early models alone. The earliest output change
comes from another register than the latest at ``tr_ready`` and ``pf_req_valid`` (122 ps and 116
ps earlier at SS), which the models of release 1.1 did not show.

The models are written without a driving cell on any input, so the top's own driver is counted
once. No port path in the comparison meets a register file macro, so the port figures do not
rest on its typical-only view. The clock latency does, since the same tree clocks the macros,
and so does every path through a macro inside the block. Those figures are estimates.

Requirements on the neighbours
------------------------------

- ``rst_n`` must also reset the L2 request queue's prefetch credit logic. That logic drops the
  prefetches it holds and does not return their credits, because the block's credit count
  restarts at 8. Without this, up to 7 requests can overflow the queue after a reset and every
  later legal return raises the sticky credit error.
- The L2 request queue takes every request that is sent (``pf_req_valid`` with a credit) and
  returns at most one credit per cycle on ``pf_credit``. It holds 8 prefetch entries.
- The L2 tag pipeline holds ``tr_valid``, ``tr_addr`` and ``tr_type`` until ``tr_ready``.
  ``tr_ready`` can fall during sustained traffic, since the block accepts one event per cycle
  only where its ordering hold does not act (interface notes, Training port): a walk with a
  4 KB stride of first touches is accepted at one event in three cycles. The pipeline must
  therefore hold an offered event for as long as that without stalling its demand traffic.
- The register requester holds ``reg_req`` and its payload until ``reg_ack``, then drops
  ``reg_req`` for at least one ``reg_clk`` cycle.
- ``scan_en`` is 0 in functional operation.

Resets
------

Both resets are asynchronous at the pins and synchronised inside, each in its own domain by
two flops and a third that holds the synchronous reset. A domain's reset therefore acts three
to four edges of its clock after its pin falls and ends three to four edges after it rises.

==============  =======  =====================================================================
reset           domain   what it does alone
==============  =======  =====================================================================
``rst_n``       clk      ``tr_ready`` and ``pf_req_valid`` are 0 from the pin falling. The
                         intake, pipeline, valid bits, slots, filter, credits (to 8), counters
                         and registers clear. Credit returns are ignored. The clk half of the
                         register handshake is not cleared while a request is pending, and an
                         access not yet performed is performed after the reset. ``reg_ack``
                         pulses already started complete.
``reg_rst_n``   reg_clk  ``reg_ack`` is 0 from the pin falling. The bridge resets and the access
                         in flight gets no acknowledge; a request that had reached the clk side
                         is performed there once. The clk domain and the traffic go on.
both            both     with ``reg_rst_n`` low for at least four ``reg_clk`` cycles while
                         ``rst_n`` is low: every register returns to its reset value and no
                         write is replayed
==============  =======  =====================================================================

Sequencing at power-up and afterwards:

- Both resets are asserted at power-up with both clocks running, and ``reg_rst_n`` is held low
  for at least four ``reg_clk`` cycles while ``rst_n`` is low. Only the bridge's reset, seen in
  the clk domain while the clk reset is in effect, clears a write replay left in an unknown
  state at power-up.
- Each reset pin stays low for at least three cycles of its own clock.
- Either reset may later be asserted alone, in any cycle. ``tr_ready`` is 1 in the first cycle
  after the clk domain's synchronised reset ends, and an event offered then is accepted. The
  bridge takes a request in the first reg_clk cycle after its own reset ends.
- The L2 request queue's prefetch credit logic is reset with ``rst_n``, as above.

Keep-out
--------

The core's northeast 15 by 15 um, with the margin up to the die corner, is kept for the core's
thermal sensor and process monitor. In block coordinates (origin at the block's southwest
corner, orientation R0) it is the box from x 111.468 to 128.628 um and y 186.150 to 203.310 um,
17.16 um square, and it touches the block's north and east edges.

What the block leaves there
  No row, cell, tap, endcap or follow-pin rail, and no wire or via on M1 to M4; no signal pin.
  The floorplan sets a hard placement blockage and M1 to M4 routing blockages over the box and
  cuts the rows one site west of it, and global placement moves out any cell that the
  density-driven placer leaves over the blockage (runs/keepout-1.rst). The floorplan check holds
  the global placement, the detailed placement, the final database and the abstract to this.

What the block keeps there
  M5 to M9. The supply straps of M5, M6, M7 and M8 and five of the M9 pins (VSS at x 112.16,
  118.16 and 124.16 um, VDD at 115.16 and 121.16 um) cross the box, and so do signal wires on M5
  and M6. The floorplan check counts their shapes there on the final database: 6, 12, 4, 5 and 5
  supply shapes on M5 to M9 and 3 signal shapes each on M5 and M6 (runs/signoff-7.rst). The
  abstract therefore obstructs M5 to M9 over the whole outline, the box included.

What the top may place there, and on which layers
  Standard cells and small hard blocks, such as the sensor and the monitor, on rows of its own,
  with their pins and wires on M1 to M4 and nothing above M4. Their supply comes in the same way,
  on M1 to M4 from outside the outline: the block has no supply pin below M9, and its M9 pins
  over the box cannot be reached through the obstructed M5 to M8.

How the top reaches it
  From the north and east edges of the block, on M1 to M4. The box is open on those layers and
  the block's own area is closed on them, so every wire into the box comes from outside the
  outline.

The abstract
  ``views/l2pf.lef`` obstructs M1 to M4 and the implant layers (LVTN, LVTP, RVTN, RVTP, SLVTN,
  SLVTP) over the block's own area only: two rectangles, ``0 0 128.628 186.150`` and
  ``0 186.150 111.468 203.310``. M5 to M9 are obstructed over the whole outline. The same two
  rectangles are given on the OVERLAP layer, last in the OBS section, as the block's footprint
  for the top's placer.

What the top's placer reads
  The kit's technology LEF has its OVERLAP layer commented out. Read with that file as it is,
  OpenROAD drops the OVERLAP shapes with warning ODB-0176, reads every other shape, and treats
  the block as its full rectangle, so that it refuses cells in the keep-out. A top that reads a
  run-time copy of the technology LEF with the three lines of ``LAYER OVERLAP`` restored sees
  the L-shaped footprint. ``make abstract-top-check`` does exactly this: it places the block at
  the origin of a small top, moves one inverter over eleven points and runs ``check_placement``
  at each. Five points in the keep-out and one outside the outline pass, and five in the block's
  own area, one of them across the keep-out's west edge, are refused. On the abstract as
  ``write_abstract_lef`` gives it, without the OVERLAP shapes, the five points in the keep-out are
  refused too, and the check fails. The check covers the legality check of placement; the top's
  global placer was not tried.

Power
-----

The block's supply pins are its M9 straps. M9 is the top layer of the kit, so the top cannot
strap over them and feeds them at bumps. Signals use M1 to M7, and M8 and M9 carry only the
grid. The static IR drop inside the block is held to 2.5% of the supply per rail, with 3 mW per
macro, which is the block's share of the drop.

Pins
~~~~

Each rail has one M9 pin every 6.0 um, 2.0 um wide, running the height of the core (y = 2.151 to
201.159 um in block coordinates). The two rails alternate 3.0 um apart:

======  ================================  ================  ======
rail    pin centres (x, um)               first and last    pins
======  ================================  ================  ======
VSS     4.16 + 6.0 k, k = 0 to 20         4.16, 124.16      21
VDD     7.16 + 6.0 k, k = 0 to 19         7.16, 121.16      20
======  ================================  ================  ======

Under the pins, M8 straps of the same size run east to west every 6.0 um for each rail, so any
point of the M9 pins is joined to the lower grid within a few micrometres.

What the top connects
~~~~~~~~~~~~~~~~~~~~~

- One bump array for each rail, at most 50 um apart in both directions. The VSS array is offset
  from the VDD array by half a pitch in both directions.
- Each bump lands on a pad at least 16 um across that joins, through V9, every M9 pin of its
  rail whose centre lies under it. A 16 um pad covers two or three pins of each rail at the 6.0
  um pin pitch, wherever it falls.
- The V9 cuts of a pad go only on its own rail's pins. The pins of the two rails are 1.0 um
  apart, and a pad lies over pins of both.

We modelled the pad as 16 um across. With the two arrays offset, the nearest bumps of the two
rails are 35 um apart, so 16 um is a modest pad for this pitch, and a larger one only lowers the
drop. A point feed, one source on the nearest pin for each bump, is given for comparison and
misses the limit.

IR drop
~~~~~~~

The sign-off ``ir`` check gave the drops below at the power of the workload (168.7 mW at TT,
154.1 mW of it the macros with 3 mW added to each). The first line comes from ``make ir-bumps``
in the whole run of runs/signoff-7.rst, the others from the grid study of runs/grid-1.rst, which
put this grid on the routed database of an earlier sign-off run (167.3 mW). The VDD bumps stood at
(25 + 50 i, 25 + 50 j) um and the VSS bumps at (50 i, 50 j) um in block coordinates, and the
second line swaps the two. With each M9 pin fed along its whole length the drop is 0.81%.

=============================================================  ==========  ==========
feed                                                           VDD drop    VSS drop
=============================================================  ==========  ==========
16 um pads 50 um apart for each rail (``make ir-bumps``)       1.52%       1.47%
the same with the two arrays swapped                           1.77%       1.18%
every M9 pin fed at points 50 um apart (``make ir-feeds``)     1.52%       1.20%
one point for each bump, on the nearest pin                    2.67%       3.04%
=============================================================  ==========  ==========

The worst points lie at the link and state banks in the two east macro columns, which draw most
of the current. The macro power is the Liberty figure plus 3 mW, so these drops are estimates.
``make ir-bumps`` runs the first line and fails above 2.5%.
