Distance to the 900 MHz grade, at placement
===========================================

The 900 MHz grade is the same block at 1.111 ns with the port budgets at the same shares
of the period (``signoff/l2pf-900.limits.toml``). Before any change, the RTL and flow of release
1.2 (commit 77f70e9) were synthesized and placed against 900 MHz constraints in a clone of their
own, at four threads, beside other runs: a copy of ``flow/constraints/l2pf_func.sdc`` with the
clock at 1111 ps, training inputs at 557 ps, ``tr_ready`` and the request port at 444 ps, the
credit return at 387 ps, the clk scan ports at 445 ps (40% of the period), and every
``set_max_delay`` at 1111 ps; and ABC's delay target in ``flow/synth.tcl`` scaled from 1030 to
973 ps. Scan flops, clock gates, the 5% OCV and the 35 ps setup uncertainty are in, clocks are
ideal, and the wires are the placement's estimate. The copies are not committed; a grade's
constraints will come from one source.

Synthesis gave the same 53,352 instances as at 850 MHz (SLVT 12.4% against 12.3%): the lower
ABC target changed almost nothing. Global placement read -227.8 ps and detailed placement
**-58.2 ps** of setup at SS with 47.4 ns of negative slack on 2,587 endpoints. At 850 MHz the
same stage read -1.4 ps and -2.5 ps of negative slack (trial-d of ``closure-2.rst``), and the
routed block of release 1.2 ends at +8.1 ps.

Failing endpoints by start and end (every path with negative slack, its worst path; a script
reading ``3_place.odb`` with ``estimate_parasitics -placement``)::

     worst   endpoints  from                                   to
    -58.23       1     state RAM read (rdata_out)             u_table.t_sums (training sums in T)
    -48.72     704     u_n0 (state forwarded from U)          u_table.g_link_set[*].way
    -48.17     192     u_n0                                   u_table.g_link_set[*].plru
    -45.61      81     u_phase (slot issue phase)             u_slots.g_slot[*].u_slot.next_address
    -44.65     200     u_n0                                   u_table.g_link_set[*].dir
    -41.54       1     tag RAM read                           intake_ready_reg
    -37.73      12     u_n0                                   u_table.far_way
    -37.63       4     u_n0                                   u_table.far_dir
    -37.34     350     tag RAM read                           u_table.g_stream_set[*].plru
    -36.03       8     link RAM read                          u_table.m_valid_ways
    -30.94     200     u_n0                                   u_table.g_link_set[*].valid
    -29.57 to -26.83   u_n0                                   u_table.g_link_read[*] (29 in all)
    -29.37      17     u_phase                                u_slots.g_slot[*].u_slot.stop
    -23.88     261     link RAM read                          u_table.g_stream_set[*].valid
    -23.81       6     link RAM read                          state RAM read address
    -23.28     237     tag RAM read                           u_table.g_stream_set[*].valid
    -20.45 to -18.38   u_n0                                   link RAM write address and data (115)
    -17.01      42     tag RAM read                           head_addr
    -16.92     121     tag RAM read                           u_intake.entry
    -16.06 to -8.97    u_n0 and link RAM read                 far_valid, head_type, state RAM (6)

By path class:

============================================  ==================  =================
class                                         worst at placement  endpoints under 0
============================================  ==================  =================
link update in T from the state forwarded     -48.7 ps            1,458
from U (``u_n0`` to the link sets, their
read copies, the far registers and the link
RAM's write port)
training sums after the state RAM read        -58.2 ps            1
8-way tag compare after the tag RAM read      -41.5 ps            752
(stream sets, intake ready, head, intake)
adjacent-region compare after the link RAM    -36.0 ps            278
read (valid ways, stream sets, state RAM
address)
slots' 46-bit next-address adds (``u_phase``  -45.6 ps            98
to ``next_address`` and ``stop``)
filter compares                               none under 0        0
clock-gate enables                            not judged          (ideal clocks)
port paths at the new budgets                 none under 0        0
============================================  ==================  =================

Reading
-------

- The link update from ``u_n0`` is the class with the most endpoints and the one that binds at
  850 MHz too. Registering the forwarded pattern sums in U, the fix that ``closure-2.rst`` names,
  takes the sums out of this path; the next attempt starts there.
- The slots' next-address adds and the tag and link compares after the macro reads are 36 to 46
  ps short. They did not fail at 850 MHz at placement, so they grow with the period: a fix in the
  floorplan (macro read paths) or with SLVT where the cap allows (8.8% routed, limit 28%) is to
  be judged before the RTL is touched.
- These are placement figures with ideal clocks; at 850 MHz the routed block ended 9.4 ps better
  than its placement. Clock-gate enables and hold were not judged here.

Not done
--------

- No tree, routing, or sign-off run at 900 MHz; the constraints of the grade are not committed
  and ``signoff/l2pf-900.toml`` does not exist yet.
