Slot clock-gate enables from the slot flops
===========================================

The clock-gate report on the signed-off database (``clock-gates-1.rst``) left 8 of the 18 slot
gates under 5% of the period at SS. A slot's enable ORs its update terms, and the allocation term
waited for every slot's id compare: the U-stage id, the compare in each slot, the 18-input OR of
the matches (``any_holds``), the choice of the lowest free or unreferenced slot and ``anchor``.
The gate's clock arrives more than 100 ps ahead of the registers behind it, so this path had the
least room of any in the block.

We timed the gates on the clock-tree database of the signed-off run (RTL of commit 802d0e4) in a
short OpenROAD session of our own at SS, with the SS restricted Liberty, the functional
constraints and placement parasitics as the cts stage estimates them::

    Startpoint: u_addr[9]_reg (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_slots.g_slot[13].u_slot.u_clock_gate.u_icg
      316.3 ^ u_addr[9]_reg/CLK (SDFHx1_ASAP7_75t_L)
     1288.2 ^ u_slots.g_slot[13].u_slot.u_clock_gate.u_icg/ENA (ICGx1_ASAP7_75t_L)
     1380.2 ^ u_slots.g_slot[13].u_slot.u_clock_gate.u_icg/CLK (ICGx1_ASAP7_75t_L)
        7.1   slack (MET)

At that stage 15 of the 18 slot gates had less than 58.8 ps, the worst 6.5 ps (slot 11).

Change
------

The gate no longer waits for the exact slot choice. It opens for the slot that an allocation
would take if no slot held the stream, chosen from the slots' own valid and referenced flops at
the start of the cycle: the lowest slot that is not valid, else the lowest unreferenced one. A
slot freed by the victim id opens its own gate through its victim match, so the slot that an
allocation takes is always one of the two. The exact choice still drives ``anchor`` and the data
of every slot register, and each of these registers holds its value on an edge without an
update, so the extra edge loads nothing. The referenced bit moved to the free-running clock,
because its clear depends on the exact choice for every slot at once. The changes are in
``rtl/l2pf_slot.v`` and ``rtl/l2pf_slots.v``. The pipeline is unchanged, so the training-to-request
latency and the event rate stay as they were, and the reference model needs no change.

Registering the id matches in T, as the clock-gate record proposed, keeps the gate exact but
needs the T-stage ids (``t_id`` and ``t_old_id``) as outputs of ``l2pf_table``. That was not done
here.

The extra edges cost clock activity. A probe on the slot enables over the bench's workload run
(a simulation outside the bench, RTL of this change against the RTL before it) counted 2,464 slot
gate openings per 1,000 cycles against 1,536 before, of 18,000 possible. The slot gates then stay
closed 86.3% of the time instead of 91.5%, and the 18 referenced flops are clocked in every cycle. The
random run with seed 1 went from 804 to 958 openings per 1,000 cycles.

Results
-------

``signoff run signoff/l2pf.toml --only lock,design,bench,coverage,mutants -j 4`` (folder
``build/signoff/enable_rtl``)::

    PASS  bench        16 of 16 items passed, 94 s
    PASS  coverage     3 of 3 items passed, 97 s
    PASS  mutants      2 of 2 items passed, 429 s
    figures: bench_train_events_per_kcycle=1000 ... bench_train_to_request_cycles=8

=======================  ==========================  ==========================
item                     before (``mutants-3.rst``)  after
=======================  ==========================  ==========================
bench runs               12 of 12                    12 of 12
training events          1000 per 1000 cycles        1000 per 1000 cycles
training to request      8 cycles                    8 cycles
lines, branches          99.3%, 99.2%                99.3%, 99.3%
mutants, all             28 of 30                    28 of 30
mutants, control         18 of 20                    18 of 20
survivors                14, 16, 95, 104             14, 16, 95, 103
=======================  ==========================  ==========================

Survivor 103 is the mutation that was 104 before (``valid`` stuck at 1 in the old-id match of
slot 1). ``make model-check`` passed (23 cases) and ``make reset-sim`` passed (11 checks).

The flow ran again from synthesis through the clock tree (``make cts``, four threads). Synthesis
gave 51,139 cells against 50,620. Timing at the cts stage, SS setup and FF hold from the stage's
own report, gating checks from our session as above:

==================================  ====================  ====================
figure at the cts stage             RTL before            this change
==================================  ====================  ====================
setup WNS, SS                       +3.0 ps               +10.4 ps
hold WNS, SS                        +26.9 ps              +24.7 ps
hold WNS, FF                        +11.4 ps              +7.1 ps
worst slot gate setup, SS           +6.5 ps (slot 11)     +139.7 ps (slot 14)
slot gates under 58.8 ps            15 of 18              0 of 18
worst filter gate setup, SS         +63.4 ps (group 7)    +21.8 ps (group 6)
filter gates under 58.8 ps          0 of 8                7 of 8
cells after the tree                57,506                57,697
==================================  ====================  ====================

The worst slot enable now comes from the grant (``cross_region`` to eligibility, the arbiter and
``grant``). Paths from the U-stage registers into any slot gate have at least 322.9 ps, and the
referenced bit's input has 150.7 ps. The FF hold figure moved on paths between link flops of the
table, not in the slots.

Open and not checked
--------------------

* The filter groups' enables have the same shape: the 46-bit compare over 32 entries and its OR
  reach the gate through ``pass``. Their slack moves with placement (63.4 ps before, 21.8 ps on
  this run), so they need the same treatment, an enable from the write pointer and the candidate
  without the match. That is not part of this change.
* Routing, the ECO, the final database and ``make clock-gate-report`` on it were not run, so the
  figures above rest on placement parasitics. FF gating checks and shift mode were not timed in
  our session.
* Power was not computed. The activity figures come from the probe described above.
