Clock-gate enables on the signed-off database
=============================================

The block has 31 clock gates, each an ``ICGx1_ASAP7_75t_L`` behind ``l2pf_clock_gate``: one per
issue slot (18, 117 registers each), one per group of four filter entries (8, 184 registers), one
per counter but EVENTS (4, 32 registers) and one for the settings (13 registers). The enable of a
gate is checked against the gate's own clock pin, which the tree places ahead of the registers
behind it. The sign-off timing check covers these checks among all the others, and no figure of it
singles them out, so we wrote ``scripts/clock_gate_report.tcl``.

The script
----------

``make clock-gate-report`` runs it on ``build/l2pf/6_final.odb`` at SS and then FF, one corner to
a session, with the restricted Liberty of that corner and the functional constraints. At SS it
reads the route stage's extraction (``5_route.spef``), which still holds after the ECO because
Vt swaps and fill change no net. At FF it reads the views stage's extraction of the final database
(``views/l2pf_FF.spef``). The kit has one set of extraction rules, and the two files give the
same total capacitance on every one of their 58,660 nets. For each gate it reports the worst setup and hold slack on ``ENA`` over every path group,
the clock arrival at the gate's ``CLK`` and the earliest and latest arrival at the registers that
it drives through its branch buffers. It fails when a gate has no setup or hold path on its
enable, when a slack is negative or unconstrained, when a clock pin has no arrival, and when a
gate drives no register. A check under 5% of the period (58.8 ps) is listed in a ``NOTE`` line.
The target is in ``SIGNOFF_CHECKS``, so ``make signoff`` runs it.

``make clock-gate-report-case`` writes a copy of the final database with the enable of slot 0
left open and slot 13's gate clocked straight from the ``clk`` port, and the report must fail on
it::

    FAIL: u_slots.g_slot[0].u_slot.u_clock_gate.u_icg has no setup check on ENA
    FAIL: u_slots.g_slot[0].u_slot.u_clock_gate.u_icg has no hold check on ENA
    FAIL: u_slots.g_slot[13].u_slot.u_clock_gate.u_icg setup slack -175.0 ps

A first version took the first path that the timer returned for each enable. That is one path for
each path group, and for the register gates it gave the crossing bound from the bridge's payload
(701.9 ps) instead of the worse ``clk`` path from ``u_bridge.replay_reg`` (448.6 ps). The script
now takes the worst of them. Its 62 slacks at each corner then agree within 0.05 ps with the
sign-off timing check's own run on the same database
(``signoff run signoff/l2pf.toml --only timing``, folder ``build/signoff/small_timing``).

Results
-------

From ``make clock-gate-report`` on the database of the signed-off run (logs
``build/l2pf/logs/clock_gate_report_SS.log`` and ``_FF.log``, tables
``build/l2pf/6_final_clock_gates_SS.rpt`` and ``_FF.rpt``)::

    clock_gate_report: SS, 31 gates, worst setup 25.4 ps (u_slots.g_slot[13].u_slot.u_clock_gate.u_icg),
    worst hold 161.4 ps (u_regs.g_counter[3].u_clock_gate.u_icg), 9 checks under 58.8 ps, gate to
    register arrival 78.0 to 187.0 ps
    clock_gate_report: FF, 31 gates, worst setup 489.2 ps (u_filter.g_group[7].u_clock_gate.u_icg),
    worst hold 88.2 ps (u_regs.g_counter[3].u_clock_gate.u_icg), 0 checks under 58.8 ps, gate to
    register arrival 44.2 to 105.9 ps

Ranges over each group of gates, in ps. The arrivals are late clock arrivals, and "behind gate"
is the register arrival less the gate's.

======  =========  ==============  ==============  ==============  ==============  =============
corner  gates      setup           hold            gate CLK        registers       behind gate
======  =========  ==============  ==============  ==============  ==============  =============
SS      slots      25.4 to 102.7   218.8 to 304.7  205.4 to 259.1  305.2 to 445.8  94.7 to 187.1
SS      filter     58.1 to 125.8   212.8 to 259.6  177.1 to 234.8  271.6 to 336.8  94.4 to 105.1
SS      registers  329.3 to 484.2  161.4 to 225.1  203.5 to 211.6  285.5 to 290.4  78.0 to 84.5
FF      slots      518.2 to 556.7  116.7 to 158.4  116.9 to 148.5  174.5 to 253.4  53.4 to 105.9
FF      filter     489.2 to 540.4  113.7 to 143.9  104.8 to 136.3  157.5 to 195.7  52.5 to 61.9
FF      registers  695.3 to 775.3  88.2 to 127.4   119.1 to 121.9  165.4 to 167.8  44.2 to 48.7
======  =========  ==============  ==============  ==============  ==============  =============

Every check is met at both corners, and hold has room everywhere. Setup at SS is thin on the slot
gates. Eight of the 18 slot enables and the enable of filter group 7 have less than 58.8 ps:

==================  =============
gate                setup at SS
==================  =============
slot 13             25.4 ps
slot 17             38.1 ps
slot 4              41.1 ps
slot 1              51.1 ps
slot 2              51.4 ps
slot 12             53.7 ps
slot 6              53.8 ps
slot 7              54.1 ps
filter group 7      58.1 ps
==================  =============

The worst of them, at SS::

    Startpoint: u_id[2]_reg (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_slots.g_slot[13].u_slot.u_clock_gate.u_icg
      323.4 ^ u_id[2]_reg/CLK (SDFHx1_ASAP7_75t_L)
      398.1 v u_id[2]_reg/QN (SDFHx1_ASAP7_75t_L)
     1273.7 ^ u_slots.g_slot[13].u_slot.u_clock_gate.u_icg/ENA (ICGx1_ASAP7_75t_L)
     1384.4 ^ u_slots.g_slot[13].u_slot.u_clock_gate.u_icg/CLK (ICGx1_ASAP7_75t_L)
      -35.0   clock uncertainty
      -50.3   library setup time
       25.4   slack (MET)

Cause
-----

A slot's enable is the OR of its update terms, and the allocation term is the long one. It starts
at the U-stage registers (``u_id``, whose set bits synthesis shares with ``u_addr``), compares the
id with every slot's, ORs the 18 matches into ``any_holds``, takes the lowest free or unreferenced
slot and reaches ``anchor`` and the gate. That is about 950 ps from the launching clock pin at SS.
The gate itself is clocked early, since its branch buffers take 95 to 187 ps down to its registers
and the tree lines those registers up with the ungated ones. The launch at 323 ps against a gate
clock at 208 ps (early, at the next edge) costs about 115 ps of the cycle before the logic starts.
At FF the same paths have over 500 ps.

The fix is in the RTL and is not made here. The id matches can be computed in T from ``t_id``,
which comes from flops at the start of T, and registered with the U bundle, with a correction for
the slot that U allocates, retargets or frees at the same edge. The enable then starts from flops,
and the compare and the 18-input OR leave its path (about 360 ps of the 950 at SS). The event
reaches U in the same cycle as now, so the training-to-request latency stays 8 cycles and one
event is still taken each cycle. Registering ``update`` itself would add a cycle in U instead.

The pin-to-pin path from reg_rst_n to reg_ack
---------------------------------------------

``reg_rst_n`` forces ``reg_ack`` low through an input buffer, one AND gate and the output buffer.
We first bounded it by one ``clk`` period to the port's driver, since a bound on the port itself
counts the 4.5 ns output budget against it and no bound within the specification's 1.176 ns
ceiling could pass. The timing check passed on that trial (folder
``build/signoff/small_timing_driver_trial``) but noted::

    note: outputs that false paths leave untimed: reg_ack

A ``set_max_delay`` that ends on an inner pin cuts every path through that pin, so ``reg_ack`` lost
its own output check from ``ack_pulse_reg``. We took the bound out. The constraints of both modes
now say why none applies: the fall is asynchronous to ``reg_clk``, so whether the requester sees
a pulse at the next edge depends on where the fall lands, and by the edge after that a whole
period has passed, of which the output budget leaves 5.5 ns for the three cells. The timing check
passes again with the same figures as the signed-off run (setup +5.0 ps, hold +2.3 ps) and
without the note.

The path measured from pin to pin, in a session of our own on the same database and parasitics
with the fall counted from a ``reg_clk`` edge:

=======  ==================  ===================  =================
corner   fall, late (ps)     rise, late (ps)      fall, early (ps)
=======  ==================  ===================  =================
SS       83.9                91.0                 73.7
FF       44.0                48.4                 38.8
=======  ==================  ===================  =================

The trial run, with sign-off's own extraction, gave 89.5 ps at SS, 62.6 ps at TT and 47.0 ps at
FF to the output buffer's pin, in line with these.

Not checked
-----------

* Shift mode: ``scan_en`` holds every gate open, so the report times the functional mode only.
* TT was not run by the script.
* Both parasitics files leave the same 381 drivers unannotated. They are unread inputs and unused
  macro output bits, with no load.
* The RTL change above was neither made nor simulated.
