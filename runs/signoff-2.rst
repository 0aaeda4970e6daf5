Sign-off of the routed return-link RTL
======================================

The routed, filled and streamed database of ``route-2.rst`` (RTL of commit 802d0e4, flow of
commit 0844467) was judged by ``signoff run signoff/l2pf.toml`` in three parts on the same
files, to fit the session's time: the netlist checks ran on the database written after the repair
that follows global route, whose netlist the detailed router and the fillers do not change, while
the router was still running. ``make signoff`` runs them as one whole run.

::

    signoff run ... --only rtl,equiv,gatesim,structure,crossings,size -j 6
    signoff run ... --only lock,design,bench,coverage,mutants,goals -j 6 --record
    signoff run ... --only placement,macros,grid,routing,antenna,power,ir,drc,lvs,corners,
        parasitics,slack,clocks,electrical,sdc,constrained,exceptions,rebuilt,levels,faults,
        frozen -j 10 --record

===========  ======  ==========================================================================
check        result  figures
===========  ======  ==========================================================================
lock         pass
design       pass
size         pass    50,620 cells synthesized against 94,000
structure    pass    one constant output and 21 unread inputs listed under [[allow]]
crossings    pass    9 of 9; the raw rst_n gating is listed as "other" and not verified by the
                     tool
gatesim      pass    24 of 24 (synthesized and final netlists)
equiv        pass    compared with scan_en = 0
rtl          pass    6 of 6, 525 s
bench        pass    16 of 16; 1000 events per 1000 cycles, 8 cycles to the request port
coverage     pass    99.3% lines, 99.2% branches
mutants      pass    28 of 30, 18 of 20
goals        pass
placement    pass
grid         pass
power        pass    167.4 mW at TT on the workload, 154.1 mW of it the macros
ir           pass    VDD 0.92% (6.47 mV), VSS 0.99% (6.90 mV), fed over the 12 M9 pin shapes of
                     each rail
routing      pass    no signal above M7
drc          pass    3 of 3 (55 of 273 windows drawn)
lvs          pass    7 of 7
corners      pass
parasitics   pass
electrical   pass    13 of 13
clocks       pass    clock-pin slew 56.0 ps at TT (at most 60); port registers within 47 ps of
                     the mean at SS (at most 58.8)
sdc          pass
constrained  pass
exceptions   pass
slack        fail    setup func SS -4.1 ps, 7 of 15,819 endpoints, -15.3 ps in all, from
                     ``u_addr[9]_reg`` to the read address of ``u_table.g_way[5].u_tag_ram``;
                     hold +2.3 ps at FF
record       n/a     16 figures written to runs/signoff.csv
===========  ======  ==========================================================================

Against the first routed run (``signoff-1.rst``) the clock-pin slew went from 81.8 to 56.0 ps with
clusters of 50 um, the data slew from 0.339 ns to within the limit with the slew margin of the
repair after global route, and setup from -32.4 to -4.1 ps with the margins after the tree and
after global route. The remaining setup miss is in ``signoff/pending``. It needs a repair on the
routed database (an ECO stage), which is not written yet: the trial of one in ``route-1.rst``
crashed in detailed routing.
