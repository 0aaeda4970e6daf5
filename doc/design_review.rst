Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and who had only
the statement of work and the plan. Each finding below is a case that broke the plan. The
table gives the fix now in the plan, or the reason for none, and the test or run in this
repository that covers it. The "state" column gives the outcome of that test or run at the
commit named in the README.

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 30 20 8

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - state
   * - DR-01
     - An allocation writes its tag at the end of T, and an event three cycles behind reads the
       set on that edge and gets the old tag. A stride-1 stream with its second event three
       cycles after the first gets two ways for one region. A link made in T is missed by an
       event that read the links before.
     - high
     - Tags compared with the allocations and migrations of S, T and U, link keys with the link
       written by U, state forwarded from U into S and T. A miss one or two sets from an older
       event in S or T that is not dropped is held until that event has left T (plan,
       Ordering).
     - bench run ``hazards`` (distances 1 to 4 after an allocation, a migration and a link,
       against the sequential model); ``random`` seeds
     - bench passes
   * - DR-02
     - Offsets 42, 41, 40, 46, 45, 44 have S0 = -1 but move up 4 lines a period; a link from the
       sign of S0 points the wrong way and the stream retrains at every boundary.
     - high
     - A direction bit in the state word, set at confirmation from the net movement of one
       period, and used for the link, the crossing delta and the slot.
     - bench run ``crossing`` (-1, -1, +6 and -1, +3 upward and their mirrors downward)
     - bench passes
   * - DR-03
     - The queue holds 8 prefetches and the count is 0 when ``rst_n`` pulses; after it the count
       is 8 against one free entry.
     - high
     - Integration requirement that ``rst_n`` also resets the queue's prefetch credit logic. A
       return at 8 is ignored and sets the sticky error.
     - integration notes; bench runs ``reset_clk`` (queue model obeys the rule) and
       ``registers`` (return at 8)
     - notes written; bench passes
   * - DR-04
     - A read acknowledged on the clk side is torn when ``rst_n`` clears the acknowledge level
       and read-data hold while the bridge has already sampled the acknowledge.
     - high
     - The clk half of the handshake is not cleared while a request is pending, and a pending
       write is written again after the reset. ``reg_ack`` was first forced low by both raw
       resets at the pin; since DR-16 only ``reg_rst_n`` does that, and ``rst_n`` stops new
       pulses through a synchroniser.
     - bench run ``reset_clk`` (``rst_n`` at every clk phase of a read and a write)
     - bench passes
   * - DR-05
     - With a two-flop synchroniser and a synchronous clear, the handshake outputs stay open
       for two edges into a reset, so events and requests are lost.
     - medium
     - ``tr_ready`` and ``pf_req_valid`` are forced low by raw ``rst_n`` and ``reg_ack`` by raw
       ``reg_rst_n`` next to their pins, with a bounded delay in the constraints, and the same
       gated signals qualify the internal writes (DR-16 took ``rst_n`` off ``reg_ack``).
     - bench runs ``reset_clk`` and ``reset_reg``; the constraints' reset section
     - bench passes; the pin-to-pin path from reg_rst_n to reg_ack is untimed (constraints, RESETS)
   * - DR-06
     - Two streams converge on one region from both sides, the set holds the same key twice, and
       the first match migrates the wrong stream.
     - medium
     - Among equal keys the link whose direction matches the side of entry wins (offset below
       32 takes the up link).
     - bench run ``hazards``
     - bench passes
   * - DR-07
     - A linked stream is evicted, a later miss hits the stale link, and the new stream in that
       way is taken over.
     - medium
     - Link way and direction in flops; an eviction or migration clears the links that name the
       entry.
     - bench run ``hazards``
     - bench passes
   * - DR-08
     - A slot keeps the id of an evicted stream and keeps issuing its lines, and two slots share
       an id.
     - medium
     - The slot stage frees the slot of every allocation's victim and retargets the slot of
       every migration.
     - bench run ``hazards``
     - bench passes
   * - DR-09
     - The outline sized from the synthesized area is 12 um narrower than the macro columns
       need and ends near 64% utilization.
     - medium
     - Outline from the post-repair area (synthesized area times the measured growth), width
       floor 117.4 um.
     - floorplan check in CI (utilization on the placed database) and on the routed database;
       runs/place-3.rst and route-2.rst record the growth
     - growth 1.22 measured; routed 50.0% on 124.3 x 199.0 um (runs/signoff-4.rst)
   * - DR-10
     - M6 and M8 are both horizontal, so without M7 power the lower grid and the macro pins can
       float.
     - medium
     - Sparse vertical M7 straps with the V6 cut pitch, their track share budgeted.
     - early sign-off in CI (grid connection on the placed database); full sign-off grid and ir
     - sign-off grid passes; ir in runs/signoff-4.rst
   * - DR-11
     - Rows span the core, so follow-pin rails and endcaps enter the 15 x 15 um corner.
     - medium
     - Rows cut there before taps and the grid, M1 to M4 routing blockages and a placement
       blockage.
     - floorplan check in CI (nothing on M1 to M4 and no row in the corner), seen to fail on a
       database with a cell there
     - check passes on the routed database, and fails on the bad cases
   * - DR-12
     - With ``cross_region`` set, line 0x3FFF_FFFF_FFFF plus 1 issues line 0, and region 0 with
       a negative stride wraps to the top.
     - low
     - A carry out of bit 45 or a borrow below 0 stops the slot, and no link is made past
       either end.
     - bench run ``edges``
     - bench passes
   * - DR-13
     - The stage budgets left out skew, the scan flop's clock-to-output and the hold buffers at
       macro inputs.
     - low
     - The budget table carries them, and T and M logic sits in the macro channels.
     - routed and extracted timing at SS and FF with scan flops, hold buffers, OCV and
       uncertainty (runs/route-4.rst, runs/signoff-4.rst)
     - setup WNS +9.4 ps at SS after the Vt-swap ECO (+1.7 ps before it); hold met
   * - DR-14
     - The cell ceiling of 94,000 lets synthesis hold 141,000 cells.
     - none
     - Not changed. 47,000 is an estimate, and synthesis settings alone move the count by half,
       so the ceiling only catches a blow-up. ``NUM_SLOTS`` steers the size.
     - cell count of the first synthesis (runs/)
     - 48,158 cells (runs/synthesis.rst)

Second reading of the plan
--------------------------

A second reading worked six more cases through the plan. Four of them held and changed the
plan. The other two were already covered: an event one cycle behind a confirming event in the
next region is held until the link exists, and a slot overtaken by demand is re-anchored by the
first matching event once its lead has fallen to 0, so it never stays behind demand.

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 30 20 8

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - state
   * - DR-15
     - Way v of a full set holds region Y, an older event allocates X there, and a younger
       access to Y reads Y's tag from the macro one cycle later. The plan only said that the
       younger event compares its region with the in-flight allocations, which finds X but does
       not hide Y. A replaced link key has the same gap.
     - high
     - The plan now states that an in-flight tag or link write replaces the macro's word for
       its set and way in the compare, as the RTL already did.
     - bench run ``hazards`` (evicted region and replaced key at distances 1 to 4)
     - bench passes
   * - DR-16
     - ``rst_n`` falls near the reg_clk edge that ends a ``reg_ack`` pulse. The pin-gated pulse
       reaches the requester's flop and the bridge's own flop on opposite sides of the edge, so
       the requester waits forever or takes a repeated acknowledge as the next one.
     - high
     - ``rst_n`` no longer reaches ``reg_ack``. The clk reset crosses into reg_clk through a
       synchroniser and stops a new pulse from starting; a pulse that has started completes.
     - bench runs ``reset_clk`` and ``registers``; clock-crossing check of sign-off
     - bench passes
   * - DR-17
     - The pattern -1, -1, +6 at lines 60, 59, 58, 64, 63, 62, 68 of region R migrates at 64
       and steps back into R at 63, where it finds no entry and no link and allocates an
       untrained stream. The alignment recurs at every boundary.
     - high
     - A migration in the stream's direction also writes a return link for the region just
       left, in another bank. A migration keeps the stream's direction, clears every link of
       the entry it leaves, and the hold window grows to two sets.
     - bench run ``crossing`` (ascending and descending, several boundaries)
     - bench passes
   * - DR-18
     - Twenty short loops confirm streams and end. Their entries stay valid, so their slots are
       never freed, and a newly confirmed stream gets no prefetches while every slot is idle.
     - medium
     - A referenced bit per slot, set by its stream's events. A confirmed stream with no free
       slot replaces the lowest unreferenced slot; when all are referenced, all bits are cleared.
     - bench run ``hazards`` (more confirmed streams than slots)
     - bench passes

Findings after the first sign-off
---------------------------------

These cases came from reading the runs of the first signed-off build as a block owner would
before hand-off. Each led to a change of the design with a run or check of its own.

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 30 20 8

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - state
   * - DR-19
     - M9 is the kit's top layer, so no top can strap over the block's M9 pins and it feeds
       them at bumps. With bumps 50 um apart for each rail the drop was 6.64% on VDD and 6.70%
       on VSS, most of it along the 1.6 um M9 pins between bumps.
     - high
     - M8 and M9 straps at the deck's largest width, 2.0 um, one pair every 6.0 um. A bump is
       modelled as a 16 um pad that joins every pin of its rail under it.
     - ``make ir-bumps`` in ``make signoff`` (runs/grid-1.rst, runs/signoff-4.rst)
     - 1.50% and 1.47%, passes
   * - DR-20
     - The allocation term of a slot's gate enable waited for every slot's id compare, and
       the gate is clocked more than 100 ps ahead of its registers. Eight of the 18 slot gates
       had under 5% of the period at SS, the worst 25.4 ps.
     - medium
     - The gate opens for the slot that an allocation would take from the slots' own valid and
       referenced flops; the exact choice still selects the data (6b53012). Taken out of
       release 1.0 for want of a routed run with it (runs/route-4.rst), and back since 291bee1.
     - ``make clock-gate-report`` in ``make signoff``; bench runs (runs/enable-1.rst); one-slot
       proofs of the surviving mutants on the new enable (runs/mutants-5.rst)
     - worst slot gate 106.1 ps at SS, passes (runs/signoff-6.rst)
   * - DR-21
     - A filter group's gate enable ran through the 46-bit compare over 32 entries; group 7
       had 58.1 ps at SS, and 21.8 ps on another tree.
     - medium
     - The gate opens on any candidate while the write pointer is in its group (8a1b1ee), taken
       out with DR-20 and back with it.
     - ``make clock-gate-report``; bench runs
     - every filter gate above 58.8 ps at SS, passes (runs/signoff-6.rst)
   * - DR-22
     - Chains stitched by location before the tree hop between flops whose clocks the useful
       skew spreads over about 200 ps, and hold repair put 2,902 buffers on scan hops.
     - low
     - The chains are stitched again after the tree by clock net and arrival, with the same
       lengths, heads and domains.
     - ``make scan-sim-final`` in ``make signoff``; hold in shift mode by sign-off
       (runs/scan-restitch-1.rst)
     - 411 buffers on the release build; chain ends fixed by DR-23
   * - DR-23
     - The restitched chains began on flops that the useful skew had delayed. A chain's first
       and last flops are port registers through ``scan_in`` and ``scan_out``, and one read
       94.3 ps from the mean at SS against 58.8 ps (runs/signoff-4.rst).
     - medium
     - The restitch takes chain ends within 20 ps of the domain's mean arrival, and costs any
       other end out of reach (ced9fd1).
     - sign-off ``port_skew`` items; the restitch log lists each chain end
       (runs/closure-1.rst)
     - 42.0 ps, passes
   * - DR-24
     - Leaves of 30 registers spread up to 50 um, and the wire to the far registers sets their
       clock-pin slew: 61.2 ps at TT on four pins of one leaf (runs/signoff-4.rst), 63.9 ps on
       another after that leaf's buffer was upsized (runs/closure-1.rst).
     - low
     - Leaves estimated over 45 ps at SS after the tree get a BUFx12 (0643133). A split of such
       leaves in two was written (70960c7) but is not in the release build.
     - sign-off ``clocks`` slew items at TT
     - 47.3 ps on the release build, passes; rests on the routing of 16 leaves
   * - DR-25
     - The placement repair left nets of about 100 loads in one column with the driver at its
       end; the routed wire set 345 ps of slew at FF against 320 ps, while global route read
       the net within the repair's margin.
     - low
     - A fanout limit of 64 in the route session only, so that design repair splits such nets
       (70960c7); 200 buffers on 39 nets.
     - sign-off ``electrical`` slew items (runs/closure-1.rst)
     - passes
   * - DR-26
     - T selected the link sets above, below and two away from its event out of 64 before the
       clear compare and the update. On the release 1.0 build the far set's select took about
       660 ps of the path into the link flops, which missed setup at SS by 13.7 ps before the
       ECO, and 1,162 link flop endpoints lay within 60 ps (runs/closure-1.rst).
     - medium
     - S reads the four link sets of its event into registers, each with the write of the event
       in T merged in the priority of the link flops; the lookup compares of M are made a cycle
       ahead again (ec3a95f).
     - bench runs ``hazards`` and ``random`` against the model; routed setup at SS before the ECO
       (runs/closure-2.rst)
     - +8.1 ps routed at SS with no ECO swap, passes (runs/signoff-6.rst)
   * - DR-27
     - A leaf whose registers spread over 23 by 36 um read 65.2 ps of clock-pin slew at TT with
       the BUFx12 that its estimate of 67.9 ps had given it (runs/closure-2.rst).
     - low
     - Leaves estimated above 60 ps at SS after the tree are split in two; those from 45 to 60 ps
       are upsized as before (3d07dc8).
     - sign-off ``clocks`` slew items at TT
     - 52.8 ps at TT, passes (runs/signoff-6.rst)
   * - DR-28
     - Read as chip integration reads it, the abstract of release 1.1 obstructed every layer over
       the whole outline, the northeast keep-out included, so the top could neither place its
       thermal sensor and process monitor there nor reach them on M1 to M4.
     - high
     - The views stage rewrites the abstract's obstructions: M1 to M4 and the implant layers over
       the block's own area only, M5 to M9 over the whole outline, and the L-shaped footprint on
       the OVERLAP layer. The LEF check fails an abstract that obstructs M1 to M4 in the keep-out
       and one that leaves part of the block's own area open; a top placement check reads the
       footprint with the technology's OVERLAP layer restored.
     - ``make check-floorplan-final`` and ``make abstract-top-check`` in ``make signoff``; bad
       inputs in ``make check-lef-case`` (runs/views-2.rst)
     - passes
   * - DR-29
     - The timing models had one clock-to-output arc per output, the latest, so a top that times
       hold from the views saw the earliest output change up to 142 ps late at ``tr_ready`` and
       ``pf_req_valid`` at SS.
     - high
     - Each corner session also writes an early model for min analysis, whose output tables are
       moved to the earliest arrival timed without derates in the same session.
     - ``make timing-model-check``: every early arc within 7 ps of the flat netlist without
       derates at SS and FF; bad input in ``make timing-model-check-case`` (runs/views-2.rst)
     - passes
   * - DR-30
     - The records of release 1.1 said that the keep-out had no placement blockage. It has one;
       the density-driven global placer reads it and still left three cells over it, and CI judged
       only the detailed placement.
     - low
     - Global placement moves every cell that overlaps a hard placement blockage to its nearer
       edge; CI runs the floorplan check on the global placement again.
     - ``make check-floorplan-global`` in ``make test`` (runs/keepout-1.rst)
     - passes
   * - DR-31
     - CI took 27 minutes on 349bdac, most of it the bench and the flow one after the other.
     - low
     - ``make test`` runs the bench branch and the flow branch side by side, and the checks of the
       global placement beside the detailed placement.
     - dry runs of ``.ci/run`` (runs/views-2.rst)
     - 1,515 s alone on the machine, set by global placement and placement; near 20 minutes not
       reached
   * - DR-32
     - The ordering hold lowers throughput and raises latency where a miss follows an event one or
       two sets from its own: a walk with a 4 KB stride of first touches is accepted at 335 events
       per 1000 cycles, and an event that enters the next region in the cycle after its stream's
       last event takes 10 cycles to its request.
     - high
     - No change to the block. The workload takes its streams in turn, with the holds that this
       gives (995 events per 1000 cycles); the two cases are replay cases; the three figures
       stand in the pending list as misses of the requirements' one event per cycle and 9
       cycles. Meeting them needs a miss in M to take a link that an older event is still making
       without waiting.
     - bench runs ``workload``, ``hazards`` (``hazards_2``) and ``crossing`` (``crossing_3``);
       ``make requirement-cases``
     - open: listed misses
