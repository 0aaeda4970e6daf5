Return-link RTL on the outline of growth 1.25, from synthesis to GDS
=====================================================================

``make finish NUM_THREADS=6`` in a copy of the repository at commit 0844467 (RTL of commit
802d0e4; every RTL, flow, script and constraint file equal to that commit), in a build folder
of its own. This run is the layout that the README's figures come from.

==========================  ==========================================================
stage                       result
==========================  ==========================================================
synthesis                   50,640 cells, 6,456.8 um2 of cells
floorplan                   core 124.308 x 198.990 um (1.60:1), planned 51.9% at growth
                            1.25; west band 42.8 um
detailed placement          setup WNS -16.8 ps, TNS -2.55 ns (SS); 49.2% utilization;
                            SLVT 5.7%
clock tree and repair       setup +3.0 ps (SS); hold +26.9 ps (SS), +11.4 ps (FF); shift
                            mode hold +30.8 and +11.4 ps; 313 useful-skew, 2,902
                            scan-hop and 163 hold buffers; 12,533 um2 with macros
global route                21.2% of resources, no overflow; setup -46.5 ps before
                            repair, -3.0 ps and TNS -5.8 ps after repair and
                            legalization; 109 hold buffers
detailed route              21007, 3102, 2455, 49, 9, 7, 7, 0 violations in 63 minutes
                            at six threads; 402,440 um of wire, 642,273 vias
routed, extracted           setup WNS -4.1 ps, TNS -15.3 ps (SS); hold +12.1 ps (SS),
                            +2.3 ps (FF)
finish                      fillers of all three flavours, GDS with 162 cells
==========================  ==========================================================

The repair after the tree aimed 20 ps above zero and reached +3.0 ps within its bounded passes.
Global route then took 49 ps, as on the previous run, and the repair after it, aiming 25 ps
above zero, left -3.0 ps. Extraction took another 1 ps, against 21 ps on the first routed run,
so the margin after global route did what it was set for.

Final figures of the project's own checks (``make signoff-checks`` targets, run on this
database)::

    utilization 50.7% (band 40 to 58%), core 124.308 x 198.990 um, height:width 1.60
    check_floorplan: passed
    instances counted  57645 (fill, decap, tap and the 20 macros left out)
    excluded cells     0
    LVT 52779 91.6%   RVT 654 1.1%   SLVT 4212 7.3%
    clock     sinks    min ps   mean ps    max ps   skew ps
    clk        7269     250.0     319.1     445.8     195.8     (SS)
    reg_clk      65      76.8      78.4      80.4       3.6     (SS)

The clk spread holds the useful skew of the tree stage (registers on port paths stay within
30 ps of the mean). The cells after routing, taps included, take 7,868 um2 (12,549 um2 with
the macros), a growth of 1.22 over synthesis, so the core ends at 50.7% against the planned
51.9%.
