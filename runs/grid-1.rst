Supply grid for bump feeds
==========================

The block's M9 pins are its only supply pins, and M9 is the top layer, so a top can feed them
only at bumps. With the grid of the sign-off run (M8 and M9 straps 1.6 um wide, one VDD and VSS
pair every 10.8 um, about 30% of each layer) bumps 50 um apart for each rail gave 6.64% on VDD
and 6.70% on VSS (``ir-feeds-1.rst``), against the specification's 2.5%.

Where the drop lies
-------------------

We ran the sign-off ``ir`` set-up again in OpenROAD on the same database, power and sources,
which reproduced the check's worst drops to the digit (6.64% and 6.70% with bumps, 2.85% and
3.55% with every pin fed at points 50 um apart). We then made the layers ideal from the top down
(1e-5 ohm a square), M9 first, then M8 and V8, then V7 and M7. The worst drop after each step
splits the drop by layer:

================================  ==============  ==============  ==============  ==============
part of the worst drop            bumps, VDD      bumps, VSS      rows, VDD       rows, VSS
================================  ==============  ==============  ==============  ==============
M9 between the feed points        32.9 mV         32.8 mV         13.4 mV         17.9 mV
M8 and V8                         7.2 mV          8.2 mV          0.1 mV          1.0 mV
V7 and M7                         1.2 mV          1.7 mV          1.2 mV          1.7 mV
M6 down to the rails and pins     5.2 mV          4.2 mV          5.2 mV          4.2 mV
whole drop                        46.5 mV         46.9 mV         19.9 mV         24.8 mV
================================  ==============  ==============  ==============  ==============

With M9 ideal, the rows feed reads exactly the sign-off figure with whole pins fed (6.47 and
6.90 mV), as it should. The drop lies in M9 between the feed points, and with bumps also in M8,
which must carry the current to the pins that hold no bump.

The per-segment currents tell the same story. Next to a bump point an M9 segment carries
27.2 mA, about the current of one bump, while the largest M8 segment carries 8.7 mA and the
largest M7 segment 7.1 mA. Only 3 of the 12 VDD pins hold a bump, so the other pins are fed
through M8. The worst points are macros in the two east columns (state banks at x = 89.9 and
122.3 um), which draw 7.7 mW each. There the macro pins read 3.6 mV more than the worst standard
cell on VDD, and 4.2 mV more on VSS. The part below M7 is the same in every grid below, because
M7 and the layers under it did not change.

Grid
----

M8 and M9 hold no signal wires, so their straps can take the deck's largest width, 2.0 um
(M8.W.5 and M9.W.5, and MAXWIDTH 2.0 in the technology LEF), at the spacing that the deck asks for
wide metal, 1.0 um (M8.S.8, M9.S.8). One VDD and VSS pair every 6.0 um then covers two thirds of
each layer, the most that these rules allow. The denser M8 also crosses each M7 strap every
6.0 um instead of 10.8 um, which nearly doubles the V7 arrays (396 a rail instead of 216). The
V8 arrays grow from 14 x 14 to 17 x 18 cuts at the same 0.114 um pitch.

We judged each grid on the routed database of the sign-off run. A scratch script builds the grid
on the floorplan with the changed ``flow/pdn.tcl``, removes the M8 and M9 straps, their pins and
the V7 and V8 vias from ``6_final.odb``, and copies in those of the new grid. It touches only the
special wires and pins of VDD and VSS. It checks that the M7 straps of both grids are the same
and that every supply shape off M8, M9, V7 and V8 is unchanged (81,432 shapes), and runs
``check_power_grid``. Each copy was then judged with ``signoff run ... --only power,ir`` and its
own feed. The power is 167.4 mW in every run.

Bumps were modelled as 16 um square pads, VDD at (25 + 50 i, 25 + 50 j) um and VSS at (50 i,
50 j) um in block coordinates. Each pad joins every pin of its rail whose centre lies under it,
and feeds it at points one strap width apart along the pad. A point feed (one point for each
bump, on the nearest pin) was kept for comparison.

=====================================  ==============  ==================  =====================
M8 and M9 straps                       pin feed        one point a bump    16 um pads
=====================================  ==============  ==================  =====================
1.6 um every 10.8 um (sign-off run)    0.92% / 0.99%   6.64% / 6.70%       2.14% / 3.64%
2.0 um every 10.8 um                                                       2.48% / 3.13%
1.6 um every 5.4 um                                                        1.42% / 1.88%
2.0 um every 6.0 um (chosen)                           2.67% / 3.04%       1.50% / 1.47%
2.0 um every 6.0 um, arrays swapped                                        1.77% / 1.18%
=====================================  ==============  ==================  =====================

Figures are VDD / VSS. The wider straps alone leave VSS at 3.13%: the VSS bumps nearest to the
east columns lie 22 um west of them, and M8 still joins M7 only every 10.8 um. The denser
straps alone meet the limit, with VSS at 1.88%. Both together give the lowest worst rail (1.50%),
so we chose them. They also hold with the two arrays swapped (1.77%). ::

    grid_w20p60_pad:   pass drop/VDD: 1.5034 % (at most 2.5), 10.5 mV at u_table.g_link[2].u_link_ram.u_regfile (89.878, 87.36)
                       pass drop/VSS: 1.4703 % (at most 2.5), 10.3 mV at u_table.g_link[3].u_link_ram.u_regfile (122.278, 87.36)
    grid_w20p60_point: fail drop/VDD: 2.674 % (at most 2.5), 18.7 mV at u_table.g_link[2].u_link_ram.u_regfile (89.878, 87.36)
                       fail drop/VSS: 3.0411 % (at most 2.5), 21.3 mV at u_table.g_way[5].u_state_ram.u_regfile (122.278, 57.12)

The same split for the chosen grid with pads:

================================  ================  ================
part of the worst drop            VDD               VSS
================================  ================  ================
M9 between the pads               3.0 mV            3.1 mV
M8 and V8                         2.2 mV            2.7 mV
V7 and M7                         0.1 mV            0.3 mV
M6 down to the rails and pins     5.2 mV            4.2 mV
whole drop                        10.5 mV (1.50%)   10.3 mV (1.47%)
================================  ================  ================

Half of what is left lies below M7, inside the macro columns and the standard-cell rails. A
change there (denser M7 straps over the macro columns) would alter the signal routing and needs
a flow run. With the chosen grid it is not needed for the 2.5%.

The grid went into ``flow/pdn.tcl`` and the pad feed into ``signoff/l2pf-bumps.toml``.
``make ir-bumps`` runs that configuration with ``--only power,ir`` and fails with the command's
verdict. It is part of ``make signoff``. ``signoff/l2pf-rows.toml`` now names points on the new
pins, and ``make ir-feeds`` runs it as a measurement.

Checks
------

On the copy with the chosen grid, ``check_power_grid`` found every shape of VDD and VSS
connected, both on the floorplan and after the copy. The sign-off groups that judge the grid
passed on the copy::

    PASS  grid         7 of 7 items passed, 183 s
    PASS  drc          3 of 3 items passed, 1694 s
            note: the deck ran on 55 of the die's 273 windows; --seed draws others
    PASS  drc          3 of 3 items passed, 874 s      (--seed 2, 55 other windows)

The deck checks 110 of the 273 windows in these two runs, and each window holds M8 and M9
straps and their vias. The stock rule V7.M8.AUX.2, which is not judged, has about twice as many
markers as in the sign-off run (30,419 against 13,791 in the same windows), because there are
about twice as many V7 cuts. No M8, M9 or V8 rule has a marker.

``make ir-feeds`` on the copy gave 1.52% on VDD and 1.20% on VSS with every pin fed at points
50 um apart. Its first run failed although both drops passed, because the command prints passed
items only with ``-v``. Both targets now run with ``-v``.

Run folders (``build/signoff/``): ``grid_base_pad``, ``grid_w20p108_pad``, ``grid_w16p54_pad``,
``grid_w20p60_point``, ``grid_w20p60_pad``, ``grid_w20p60_pad_swap``, ``grid_w20p60_check``,
``grid_w20p60_drc_seed2``, ``l2pf_bumps`` (``make ir-bumps`` on the copy) and ``ir_rows``
(``make ir-feeds`` on the copy, which replaced the rows run of ``ir-feeds-1.rst``).

Not checked
-----------

- The flow has not been run with the new ``flow/pdn.tcl``, which is an input of the floorplan
  stage, so every stage runs again. Placement and routing see no M8 or M9 and should come out
  the same, but routing, antenna, LVS, timing and the whole sign-off need that run.
- The GDS of the copy was streamed from its DEF as the finish stage does. The hand-off LEF and
  views still have the old pins until the flow runs.
- The split of the drop by layer comes from our own OpenROAD runs of the same solver, not from
  the sign-off command, and serves only the diagnosis.
- Only the two array positions in the table were measured. The top must keep its arrays at most
  50 um apart for each rail.
- The macro power is its Liberty figure plus 3 mW, so every drop here is an estimate.
