Scan chains restitched after the clock tree
===========================================

The scan stage stitches the 16 chains on the global placement, by location alone. The clock tree
and its useful skew then spread the clk arrival at SS from 250 to 446 ps, and on the signed-off
run (``signoff-3.rst``) the tree stage put 2,902 BUFx2 cells in front of SI pins to hold the scan
hops. This run reorders the chains once the tree is built and measures the effect on the
tree, global route and routed databases. Every stage from the tree on ran again in one clone at
four threads, from the place stage of the signed-off run.

Cause
-----

On ``4_2_skew.odb`` of the signed-off run we took the hold slack at every SI pin with
``scan_en`` left free, against the fast corner's clock arrival at both ends of its hop:

* 4,446 of the 7,278 flop-to-flop hops join two flops on one clock net. They keep their slack
  (median +20 ps, least +12 ps), since the common path takes the variation out.
* The 2,832 hops between clock nets had about +11.5 ps with equal arrivals and lost 1.2 ps for
  each ps by which the capturing clock came later (7.9 ps of scatter). 66% of those with the
  capturing clock up to 5 ps later fell below the 15 ps margin, and nearly all beyond that.
* The chains ran north and south through narrow strips, so that a chain left and entered a clock
  net about 190 times.

Fix
---

``flow/scan_restitch.tcl`` runs in the cts stage between ``flow/cts.tcl`` and
``flow/cts_repair.tcl``. It reads the chains as stitched, keeps each chain's length, its
synchroniser pairs at its head and chain 15 on reg_clk, and then:

* gives each clk chain whole clock nets, ranked west to east by their mean position, in the
  order of the scan_in pins;
* orders each chain from its head or scan_in pin to its scan_out pin, by nearest neighbour and
  then 2-opt and segment moves, on a hop cost of Manhattan length plus, for a hop between clock
  nets, 3 um and 20 um for each hold buffer that the fit above expects;
* counts a length beyond 15 um five times and a hop into the scan_out pin four times more, and
  puts a BUFx2 beside the launching flop of each hop longer than 30 um (27 hops), since a long
  hop loads the QN's functional paths;
* removes the 11 placement buffers left without loads on the old hops, and runs design repair,
  which buffered the four long port hops (9 buffers).

A first version without the length weights, the hop buffers and the design repair left hops of
up to 262 um on a QN. The tree stage's setup repair then started from -71.8 ps instead of
-51.7 ps, and the tree's electrical report listed slews up to 633 ps at SI pins and scan_out
buffers.

The chain report keeps the columns of ``3_2_scan_chains.rpt`` and goes to
``reports/4_2_scan_chains.rpt``. Every chain keeps its length, so the lengths and inversions of
the scan stage's report stay true as well.

Hops and wire
-------------

From ``logs/4_2_scan_restitch.log``, on the same database before and after the reorder::

    scan_restitch: before hops on one clock net 4446; between nets, capture earlier by 10 ps or more 460,
      earlier by less 980, later by up to 10 ps 942, 10 to 20 ps 238, more 212
    scan_restitch: after  hops on one clock net 6878; between nets, capture earlier by 10 ps or more 52,
      earlier by less 169, later by up to 10 ps 139, 10 to 20 ps 24, more 16
    scan_restitch: before  14803 um of chain wire with the port hops, 2864 hops between clock nets
    scan_restitch: after   17239 um of chain wire with the port hops, 432 hops between clock nets
    scan_restitch: before, 1638 SI pins below the 15 ps hold margin, worst -123.7 ps
    scan_restitch: after, 237 SI pins below the 15 ps hold margin, worst -88.2 ps

The chain wire, a Manhattan estimate from each scan_in pin through the flops to the scan_out
pin, grows by 16%. Most of that is inside clock nets, where a chain now turns through a cluster
instead of running along a strip.

Results
-------

Hold buffers are counted by name in each database: ``hold_scan_*`` are the tree stage's buffers
in front of SI pins, ``hold*`` the hold repair's, and a buffer is on a scan hop when it lies
between a QN or scan_in pin and an SI pin. Slack is placement-estimated at the tree and
estimated from global routing at GR, with OCV, both corners loaded.

==========================================  ===============  ===============
figure                                      before           after
==========================================  ===============  ===============
scan hop buffers, tree stage                2,902            383
hold repair buffers, tree stage (log)       163              257
hold repair buffers, route stage (log)      109              34
hold buffers in the GR database             3,407            788
hold buffers on scan hops, GR database      3,022            420
instances in the GR database                62,043           59,463
tree: func setup SS / hold SS / hold FF     +3.01 / +26.85   +10.10 / +27.30
                                            / +11.44         / +10.65
tree: shift hold SS / FF                    +30.77 / +11.44  +26.64 / +10.65
GR after repair: func setup SS (TNS)        -3.01 (-5.83)    -1.36 (-2.05)
GR after repair: func hold SS / FF          +17.05 / +4.26   +25.93 / +13.24
GR: shift hold SS / FF                      +25.81 / +4.26   +23.02 / +10.57
GR: least SI hold FF, scan_en free          +4.26            +13.30
cells resized by the setup repairs          369 + 1,087      626 + 756
==========================================  ===============  ===============

Routed, with the route stage's extraction (``5_route_slack.rpt``, ``5_2_eco_slack.rpt``):

==========================================  ===============  ===============
figure                                      before           after
==========================================  ===============  ===============
detailed route: violations                  0                0
wire length (um) / vias                     402,440 /        402,692 /
                                            642,273          629,439
func setup SS before the ECO (TNS ps)       -4.14 (-15.29)   -13.16 (-240.13)
ECO Vt swaps                                8                10
func setup SS after the ECO                 +5.04            +5.99
func hold SS / FF after the ECO             +12.06 / +2.26   +8.49 / +10.02
==========================================  ===============  ===============

``make scan-sim-final`` on the new ``6_final.odb`` passed::

    scan_shift_sim: 16 passed, 0 failed

The scan shift simulation of the tree database, with the new chain report
(``scan_shift_sim.py --db 4_cts.odb --chains reports/4_2_scan_chains.rpt``), passed all 16
chains::

    scan_shift_sim: 16 passed, 0 failed

Not covered
-----------

* The sign-off run of the timing, clocks and crossings checks (``build/signoff/scan_trial``) had
  not ended when this record was written, so it gives no signed-off figure, and the shift mode
  was not timed on the routed database.
* Setup at SS after detailed routing read -13.16 ps against -4.14 ps before, although global
  route after its repair read -1.36 ps against -3.01 ps. The ECO closed it with 10 swaps. We did
  not look for the paths that lost the 12 ps between global and detailed routing.
* ``make scan-sim-final`` reads the scan stage's chain report. Its lengths and inversions still
  hold, but the report of the chains as built is now ``reports/4_2_scan_chains.rpt``.

* In the shift mode the clocks of the gated registers do not reach them: with ``scan_en`` at 1
  the ICG's output shows no clock arrival in OpenSTA, so the SI hold checks of the gated
  registers are not timed there (``report_checks`` to such an SI gives "No paths found"). The
  shift-mode hold figures above and in sign-off cover the ungated registers alone. The tree
  stage's hop loop times every SI in the functional constraints with ``scan_en`` left free, and
  that figure is the "least SI hold" row.
* The hop cost's fit comes from the signed-off run's tree. On another netlist or tree the
  expected buffer counts are only an estimate, and the hop loop and hold repair still close
  what the reorder leaves.
* The hold repair at the tree reported 257 buffers against 163 before, with 446 and 443
  endpoints found. We did not look into the difference.
* The databases hold more ``hold*`` cells than the repair logs report: 371 after the tree where
  the log says 257, and 505 at GR before the change where the logs add up to 272. The table
  gives both counts as found and leaves the difference open.
