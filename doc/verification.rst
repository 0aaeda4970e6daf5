Arzamas-L2PF verification
=========================

Reference model
---------------

The reference model (``model/l2pf_model.py``) is written from the plan and the interface
notes alone. It predicts, cycle by cycle, what ``l2pf`` shows at the training and request
ports for a given event trace, configuration and credit-return rule: the cycle in which
each event is accepted, every request with its address and hint, and the final counters
and credit count. It uses the Python 3 standard library only.

The tables are sequential. Each event is applied to the stream, state and link tables in
one step, in order, in the cycle in which it leaves stage M. This follows the plan's
ordering rule, which makes every event see the tables as all older events left them. The
pipeline around the tables is modelled cycle by cycle:

- the 4-entry intake, ``tr_ready`` from the intake count at the start of the cycle, and
  the hold of a missing event in M while S or T holds a non-dropped event whose set is
  one or two sets from its own
- the kinds hit, migrate, allocate and drop, victim choice (lowest invalid way, else the
  tree PLRU), stream and link valid bits, and training with the direction kept at a
  migration
- forward links, and the return link of a migration in the stream's direction with its
  own way choice (another way than the forward link, the other way of the pair when the
  tree points at it), and the clears of the links naming an evicted entry or the entry
  that a migration leaves
- the slot stage three cycles after the event left M with the referenced bits and the
  replacement of an unreferenced slot, the round-robin grant, the grant and slot-stage
  combination rules, the 32-entry filter, the request register, the credit counter and
  the stall
- the counters EVENTS, ALLOCS, MIGRATIONS, ISSUED and DUPLICATES

Every cycle computes all next-state values from the current state and then updates them
together, as the hardware does. ``NUM_SLOTS`` is a constant at the top of the file (18, as in the RTL).

The model asserts the invariants that the specification states or implies:

- a valid link names a valid stream entry, and that entry holds the region next to the
  link's key (the region below it for an up link, above it for a down link)
- no set holds two links with the same key and direction, and the forward and return
  link of one event are in different ways
- one region is held in at most one way
- no two slots hold the same stream id, every valid slot names a confirmed stream as of
  the event in the slot stage, and a free slot is never referenced
- the credit count stays within 0 to 8, the lead within 0 to 15, and every state field
  fits its width in the state word

Register accesses, flush, resets and scan are not modelled. The configuration is written
once before traffic. The model accepts ``train_en`` and ``issue_en`` at 0, but no case
uses them.

Replay cases
------------

``model/gen_cases.py`` writes each case into its own folder ``tests/cases/<name>/``. The
bench reads the files with ``$readmemh`` from the repository root. Every file starts with
a comment line naming the generator and the case.

``config.hex`` holds 32-bit words, one per line:

====  ==========================================================================
word  content
====  ==========================================================================
0     CONFIG register value, written before traffic
1     CONTROL register value, written before traffic
2     number of events E
3     number of expected requests Q
4     credit-return delay D
5     number of cycles N to run and check (cycles 0 to N - 1)
6-10  expected final EVENTS, ALLOCS, MIGRATIONS, ISSUED, DUPLICATES
11    expected final credit count (STATUS bits 11:8)
====  ==========================================================================

The other files hold one entry per line:

================  ======  ===================================================================
file              width   fields
================  ======  ===================================================================
``events.hex``    64      63:56 idle cycles before the event is first offered, 48 ``tr_type``,
                          45:0 ``tr_addr``
``accept.hex``    32      cycle in which the event is accepted
``requests.hex``  96      95:64 cycle in which ``pf_req_valid`` is 1, 49:48 ``pf_req_hint``,
                          45:0 ``pf_req_addr``
================  ======  ===================================================================

The idle count of an event runs from the cycle after the previous event was accepted, or
from cycle 0 for the first. The source holds ``tr_valid`` and the event until it is
accepted. Cycle 0 is the first cycle after configuration in which an event may be offered,
with the block idle and 8 credits.

A request sent in cycle c returns its credit in cycle c + D, or in the first later cycle
that has no return scheduled yet. D = 0 means that credits are never returned. No case
uses D = 0. This rule never returns a credit while the count is 8, because every return
belongs to a request still outstanding. The bench therefore tests a return at the maximum
directly. N is chosen so that the model is idle at the end: no event in flight, no
eligible slot, nothing in F or O and no return pending. The counters do not change while
the bench reads them through the register port.

Cases
-----

===================  ======  ======  ========  ======  =======  ===  =====================================
case                 events  cycles  requests  CONFIG  CONTROL  D    content
===================  ======  ======  ========  ======  =======  ===  =====================================
``workload``         10000   10169   6196      0x642   0x7      12   sustained traffic, see below
``latency``          14      248     9         0x642   0x3      10   one +1 stream, events 17 cycles apart
``patterns``         289     1163    229       0x642   0x3      10   strides and multi-stride patterns
``patterns_1``       2072    2364    892       0x642   0x3      16   24 multi-stride streams, all slots
``patterns_2``       199     441     94        0x642   0x3      10   slot replacement
``crossing``         662     1390    618       0x642   0x3      12   streams crossing regions
``crossing_cross``   662     1390    634       0x642   0x7      12   the same trace with ``cross_region``
``crossing_1``       4294    5076    1446      0x641   0x3      12   four links into every set
``crossing_2``       1440    3170    1190      0x642   0x3      10   patterns stepping back over boundaries
``crossing_3``       11      101     7         0x611   0x7      4    crossing in the cycle after the
                                                                      stream's last event
``hazards``          920     2964    646       0x6F2   0x3      6    events close behind table changes
``hazards_1``        641     1845    274       0x642   0x3      10   crossing behind a confirmation,
                                                                      overwritten tags and link keys
``hazards_2``        600     1811    0         0x642   0x3      4    walk with a 4 KB stride of first
                                                                      touches, back to back
``filter_credit``    312     1688    296       0x681   0x7      40   duplicates, credit stall, full slots
``filter_credit_1``  74      519     13        0x642   0x3      240  slot overtaken by demand
``edges``            257     462     168       0x642   0x7      10   ends of the address space
``random_1``         400     823     247       0x642   0x3      12   random mix, seed 1
``random_2``         400     904     316       0x561   0x7      20   random mix, seed 2
===================  ======  ======  ========  ======  =======  ===  =====================================

- ``workload`` offers one event in every cycle from 16 interleaved streams: plain strides
  of both signs, the multi-stride patterns -1, -1, +6 and -1, +3 and their mirrors, and a
  four-stride pattern. The streams cross 267 regions between them. The events come in
  turn, one from each stream, in an order that is not chosen to avoid the ordering hold:
  the run has 48 holds. The bench's steady window, cycles 1004 to 9040, accepts 7998
  events, 995 per 1000 cycles.
- ``latency`` confirms its stream with the ninth event, accepted in cycle 136. The first
  request is sent in cycle 144, 8 cycles later.
- ``patterns`` covers +1, -1, +3, -1, -1, +6, -1, +3, their mirrors, two patterns with
  both steady and both transient strides, a stride with three repeats and a transient, a
  single misprediction, a loss of confidence with relearning of a new stride, and the
  hint crossing the hint threshold in both directions.
- ``crossing`` and ``crossing_cross`` run eight streams through one or two region
  boundaries each, upward and downward, among them -1, -1, +6 and -1, +3 upward and
  their mirrors downward. Every stream is allocated once, and each boundary is a
  migration. With ``cross_region`` set, the slots issue into the next region before the
  stream reaches it.
- ``hazards`` places same-stream, same-line, same-set and next-set events at distances 1
  to 4 after an allocation, and new-region, old-region and next-link events at distances
  1 to 4 after a migration and after a link creation (demand miss, prefetched-line hit,
  both directions). An old-region event enters the region left behind again through the
  return link. It also contains two streams converging on one region from either
  side, an evicted linked stream whose next region is then touched, confirmed streams with
  live slots evicted by an allocation and by a migration, a burst of misses in adjacent
  sets that fills the intake, a dropped event in front of a crossing, a hit with delta 0
  that moves the PLRU, and six links competing for the four ways of one set. The streams
  of each scenario are then sent deltas that no stride matches, so they lose confidence
  and free their slots for the next scenario.
- ``filter_credit`` has two streams issuing the same lines, many streams at once against
  a long credit delay, re-anchoring behind lines already sent, a re-anchor after more than
  32 other inserts, more confirmed streams than slots, which take the slots of streams
  that went quiet, and a slotless stream that migrates over the stream in slot 0 and takes
  that slot in the same slot-stage step.
- ``edges`` runs streams in the top and bottom regions and streams crossing into them
  with ``cross_region`` set. The slots stop at line 2^46 - 1 and line 0, no link is made
  past either end, and events on both sides of the set wrap (sets 63 and 0) hold each
  other.
- ``random_1`` and ``random_2`` mix six pattern streams and random addresses over ten
  tags and four sets (three adjacent), with 20% prefetched-line hits and random idle
  cycles.

Running
-------

========================================================  =========================================
command                                                   result
========================================================  =========================================
``python3 model/gen_cases.py``                            writes every case and prints its summary
``python3 model/gen_cases.py --check``                    regenerates in memory, fails on any
                                                          difference or missing file
``python3 model/test_model.py``                           direct checks of the model against
                                                          hand-worked figures and the properties
                                                          of the plan cases below
``python3 model/l2pf_model.py tests/cases/NAME --trace``  replays one case, one line per cycle, and
                                                          compares with its files
========================================================  =========================================

All cases regenerate in about 9 s, and the model checks take about 1 s. The generator
fails if a case does not show what it is written for: no retraining in the crossing cases,
the 8-cycle latency, holds and no retraining in the workload, a hold and an allocation for
every event of ``hazards_2``, a migration of the last event of ``crossing_3``, a stall, a
duplicate and full slots in ``filter_credit``, no request for an evicted stream after its
eviction reaches the slot stage in ``hazards``, and the outcomes of the plan cases in
``hazards_1``, ``crossing_2``, ``filter_credit_1`` and ``patterns_2`` listed below.

Plan cases
~~~~~~~~~~

Six cases come from a second reading of the plan and the interface notes. Each has a model
check in ``model/test_model.py`` that tests the outcome on the model's state or requests,
a replay case whose generator asserts the same outcome, and a bench run that compares the
RTL with that case in every cycle.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - case
     - outcome required
     - covered by
   * - Line 63 of region R confirms an ascending stream, and line 64 is accepted in the
       next cycle
     - line 64 is held until the confirming event has left T, then migrates the stream with
       its strides (no allocation)
     - ``test_crossing_right_behind_the_confirming_event``, ``hazards_1`` (both
       directions, demand miss and prefetched-line hit), ``+test=hazards``
   * - An allocation evicts region Y, or a link write replaces key K, and Y or K is touched
       1 to 4 events later
     - the touch misses and allocates. The overwritten tag and key are never seen, and the
       stream that lost its link keeps its entry
     - ``test_overwritten_tag_and_link_are_not_seen``, ``hazards_1``, ``+test=hazards``
   * - ``rst_n`` falls around a register access
     - a pulse in flight completes and lasts one reg_clk cycle, a write not acknowledged
       at the fall is in effect after the reset, and no pulse starts while the clk reset
       is seen in reg_clk
     - ``+test=reset_clk`` (register trials), checks of every run
   * - Demand overtakes a stalled +1 slot across a boundary, ``cross_region`` clear
     - the slot re-anchors at lead 0 on each matching event. Once the credits return, the
       requests held in O and F are followed by the four lines after the last demand line,
       in region R + 1
     - ``test_overtaken_slot_reanchors_ahead_in_the_next_region``, ``filter_credit_1``,
       ``+test=filter_credit``
   * - -1, -1, +6 (lines 60, 59, 58, 64, 63, 62, 68 and so on) over several boundaries, and
       the mirror downward
     - no allocation after confirmation, every step back migrates through the return link,
       the strides and dir stay, and requests reach the last region
     - ``test_step_back_over_the_boundary_keeps_the_stream``,
       ``test_return_link_way_choice``, ``crossing_2``, ``+test=crossing``
   * - 18 confirmed streams go quiet and more confirm
     - the 19th clears every referenced bit and gets no slot. Later ones take the
       lowest unreferenced slot, also in a cycle in which that slot is granted, whose
       request is still sent
     - ``test_unreferenced_slot_is_replaced``, ``patterns_2``, ``+test=patterns``

Each model check was seen to fail once with the model's rule broken on purpose in a copy of
the model, and passes with the model as it stands:

=============================================================  ================================================
rule broken in the copy                                        model check that failed
=============================================================  ================================================
hold only for events two sets away                             ``test_crossing_right_behind_the_confirming_event``,
                                                               ``test_miss_behind_own_event_is_held_two_cycles``
hold only for events one set away                              ``test_miss_two_sets_from_an_older_event_is_held``
allocation over a valid entry keeps the old tag                ``test_overwritten_tag_and_link_are_not_seen``
link written over a valid link keeps the old key               ``test_overwritten_tag_and_link_are_not_seen``
a matching event at lead 0 leaves the slot where it is         ``test_overtaken_slot_reanchors_ahead_in_the_next_region``
no return link                                                 ``test_step_back_over_the_boundary_keeps_the_stream``
dir set to the link's direction at a migration                 ``test_step_back_over_the_boundary_keeps_the_stream``
links naming the entry a migration leaves not cleared          ``test_step_back_over_the_boundary_keeps_the_stream``
return link left in the forward link's way                     ``test_return_link_way_choice``
highest unreferenced slot replaced                             ``test_unreferenced_slot_is_replaced``
=============================================================  ================================================

Testbench
---------

The self-checking testbench ``tb/l2pf_tb.sv`` (top module ``l2pf_tb``) drives ``l2pf`` at its
ports only. It was written from the interface notes and the replay cases, without reference to
the RTL. Verilator builds it with ``--binary --timing`` together with the RTL and the macro's
simulation model ``tb/models/fakeregfile_64x64.v``, and each run is selected by plusargs.

The ``clk`` period comes from ``+period_ns`` (1.176 ns by default). ``reg_clk`` runs at 10 ns,
starting 3.3 ns after time 0, so its edges drift against those of ``clk``. The bench drives the
training port and ``pf_credit`` at the falling edge of ``clk`` and the register port at the
falling edge of ``reg_clk``, and samples every output at the rising edge of its clock. Reset
edges are placed just after a ``clk`` falling edge and never within 50 ps of a ``reg_clk``
edge.

Replay
~~~~~~

A replay resets the block, writes CONFIG and CONTROL from the case, and offers the case's
events from cycle 0 with their idle counts, holding each one until it is accepted. A model of
the L2 request queue returns the credit of each request after the case's delay, one return
per cycle, and drops its returns while ``rst_n`` is low. In every cycle 0 to N-1 the bench
compares:

- the cycle in which each event is accepted, against the case
- ``pf_req_valid``, and ``pf_req_addr`` and ``pf_req_hint`` when it is 1, against the case

After the last cycle it reads EVENTS, ALLOCS, MIGRATIONS, ISSUED, DUPLICATES and STATUS and
compares them with the case's final counters and credit count. A request after the last
cycle is a mismatch.

These checks hold in every run:

- ``tr_ready`` and ``pf_req_valid`` are 0 at every edge while ``rst_n`` is 0, and right after
  it falls
- ``reg_ack`` is 0 while ``reg_rst_n`` is 0, comes only for a pending access, once per
  access, and within 64 ``reg_clk`` cycles
- a ``reg_ack`` pulse rises at a ``reg_clk`` edge and lasts one ``reg_clk`` cycle, within
  0.5 ns. Only ``reg_rst_n`` may end it early, so a pulse in flight when ``rst_n`` falls
  completes
- no ``reg_ack`` pulse starts while the clk reset is surely seen in reg_clk. The bench takes
  the clk domain to be in reset from the fourth ``clk`` edge after ``rst_n`` falls to the
  third after it rises, samples that at every ``reg_clk`` edge, and flags a pulse that rises
  after three such samples in a row. This allows one edge for the synchroniser's slow case
  and one for a registered decision
- a request never repeats the address of one of the 32 requests before it (since the last
  reset or flush), and its hint is 0 or 1
- ``pf_req_addr`` and ``pf_req_hint`` do not change in a cycle with ``pf_req_valid`` at 0
- a watchdog stops a run that makes no progress

The two ``reg_ack`` pulse checks above were seen to fail in the reset_clk run on copies of the
bench kept outside the repository: one gates ``reg_ack`` with ``rst_n`` at the pin, as the
earlier rule did, and gives pulses of 5 to 9 ns, and one adds a pulse while the clk reset is
seen in reg_clk.

A mismatch prints a line starting with ``BENCH FAIL`` that gives the case, the cycle and the
expected and seen values. The run goes on to report more, prints at most 12 of them and ends
with ``BENCH FAIL``. A run that finds none ends with ``BENCH PASS``.

Runs
~~~~

=========================  ==================================================================
plusargs                   what it checks
=========================  ==================================================================
``+test=workload``         replay of ``workload``: 10,000 events back to back. Prints the
                           throughput figure and the steady window for power.
``+test=latency``          replay of ``latency``. Prints the cycles from the acceptance of the
                           confirming event to its first request.
``+test=patterns``         replays of ``patterns``, ``patterns_1`` and ``patterns_2``, each after
                           a reset
``+test=crossing``         replays of ``crossing``, ``crossing_cross``, ``crossing_1``,
                           ``crossing_2`` and ``crossing_3``, each after a reset
``+test=filter_credit``    replays of ``filter_credit`` and ``filter_credit_1``
``+test=hazards``          replays of ``hazards``, ``hazards_1`` and ``hazards_2``
``+test=edges``            replay of ``edges``
``+test=registers``        directed checks of the register port, listed below
``+test=reset_clk``        ``rst_n`` alone, listed below
``+test=reset_reg``        ``reg_rst_n`` alone, listed below
``+test=random +seed=1``   replay of ``random_1``
``+test=random +seed=2``   replay of ``random_2``
=========================  ==================================================================

``+test=replay +case=NAME`` replays any case folder, and ``+test=counters`` sends more than 2^24
requests (below). Neither is one of the signed-off runs.

The numbered cases are replayed by the runs above:

- ``patterns_1`` runs 24 streams of eight multi-stride patterns at once, in three sets with
  every way used, so all 18 slots hold patterns whose steady strides repeat two or three
  times. Two or three events of one stream come back to back, so the state of every way is
  forwarded. The slotless streams take the slots of unreferenced streams, and the streams
  of one set are then evicted, so slotless streams also take freed slots. The whole is
  repeated with the sets filled in turn, which gives every slot a stream of another way.
- ``patterns_2`` confirms 18 streams, which then go quiet, and a 19th, which finds every
  slot referenced and clears the bits. Slot 0 is re-anchored by a jump of its stream, and
  the 19th stream's next event replaces it in a cycle in which slot 0 is granted. A 20th
  stream takes slot 1, and a 21st takes slot 4 after events of the streams in slots 2 and 3
  have referenced them.
- ``crossing_1`` makes four links into every one of the 64 sets, two from each side. One
  stream from each side shares its key with the other side, and the one that crosses made
  the link in way 3. A random number of older entries in each set, and a random order of the
  sets and of the two sides, make the links name many ways and put events of either
  direction next to each crossing. After the crossings, the regions left behind are touched
  again and are entered through the return links. The entries made by the crossings are
  then evicted and their regions touched again, so a link that a migration failed to clear
  would show as a migration.
- ``crossing_2`` runs -1, -1, +6 and -1, +3 upward and their mirrors downward over three
  boundaries each, once with two idle cycles between events and once back to back,
  where every crossing and step back is held. Every step back is a migration against the
  stream's direction. Four streams of the set below the first region fill the set where
  its return links go, so one return link takes the other way of its pair.
- ``hazards_1`` confirms a stream with the event at line 63 (or line 0 going down) and
  offers the next line, in the next region, in the following cycle, as a demand miss and as
  a prefetched-line hit. It then evicts region Y from way 0 of a full set and touches Y 1 to
  4 events later, and writes a fifth link over the oldest of four in one set and touches
  the old key's region 1 to 4 events later.
- ``crossing_3`` sets the confirmation threshold and the prefetch distance to 1 and runs one
  +1 stream over lines 54 to 62 of a region, 8 cycles apart, so that it is confirmed at line
  58 and then runs one line ahead. After 12 idle cycles, line 63 is accepted in cycle 77 and
  line 0 of the next region, a demand miss, in cycle 78. That event is held in M for two
  cycles while line 63 is in S and then in T, migrates, and releases the request for line 1
  of the next region in cycle 88, 10 cycles after it was accepted.
- ``hazards_2`` offers 600 demand misses back to back from the reset configuration, at line
  offset 5 of 600 consecutive regions, a walk with a 4 KB stride. Every event is the first
  touch of its region, lies one set above the event before it, allocates, and is held in M
  while that event is in S and then in T. The 600 events are accepted over 1786 cycles.
- ``filter_credit_1`` runs one +1 stream with a credit delay of 240 cycles and
  ``cross_region`` clear. The credits run out after eight requests while demand passes the
  slot and crosses into the next region. When the credits return, the two requests held in
  O and F are sent, and then the four lines after the last demand line.

The registers run checks:

- the ID value, the reset value of every register, and that every counter reads 0
- that unmapped addresses (including aliases such as 0x404 and 0x804) read 0 and ignore writes
- that writes to ID, the counters and the read-only STATUS field are ignored
- the CONFIG and CONTROL fields with several patterns, with unused bits reading 0
- a credit return at a count of 8 with no request: the count stays 8 and the sticky error is
  set, a write of 0 keeps it and a write of 1 clears it
- a stream of one-line stride in one region: its requests are exactly lines 9 to 27 after the
  region base, the hint goes from 1 to 0 as the confidence passes the threshold, and the
  counters agree
- the counter clear
- ``issue_en`` at 0, and a prefetch distance of 0: no request, and once re-enabled exactly the
  four lines after the last event
- ``train_en`` at 0: events are counted but dropped, and the stream trains from its next
  event once training is enabled again
- a flush in the middle of a stream: ``tr_ready`` falls once before ``reg_ack`` and for at most
  16 cycles, the stream is allocated again (ALLOCS is 2) and sends no request for at least 12
  cycles after the intake resumes, and every event is accepted
- a flush with the intake full: misses in adjacent sets are offered back to back, so each one is
  held and the intake stays full. The event accepted last before the flush is processed after the
  clear and its region stays valid, while the region of an event accepted eight places earlier is
  cleared (ALLOCS rises by exactly one for the two probes).
- a reset right after that traffic: the intake entries still hold old events, and EVENTS and ALLOCS
  read 0 after the reset
- 18 confirmed streams with ``issue_en`` at 0, so every slot is in use: after a reset, and after a
  flush followed by ``issue_en`` at 1, no request is sent
- a read of EVENTS while one event is accepted in every cycle (``train_en`` at 0), six times at
  two phases of ``reg_clk`` against ``clk``. Each value lies between the count two cycles before
  ``reg_req`` rose and the count two cycles after the ``reg_clk`` edge that takes the request, and
  EVENTS reads 800 once the events are in.
- accesses back to back

The read of a moving counter checks the rule that a read returns the value from the cycle in
which the clk side performed it. The bridge takes the request at the first ``reg_clk`` edge, the
request level reaches the clk side through a two-flop synchroniser in two or three ``clk`` edges,
and a counter counts in the cycle after its event, which gives the window above. The run fails
when fewer events are accepted between the end of the window and ``reg_ack`` than half the cycles
of that span, since a value captured late would then go unseen.

The sign-off mutant check drew a change to the bridge that no run caught before this read. With
it the read data hold loads in every cycle except the one that performs the access, so a read
returns the count from about the time the bridge captures it. We applied that change by hand to a copy of the
RTL in the build folder, where the registers run fails with ``moving EVENTS: read 78, expected 49
to 57``, and the mutant check now catches it in the registers run. On the RTL as it stands the
values read lie at least 6 above the lower end of the window and 2 below the upper end. A copy of
the bench that offers only 40 events fails the check on the events accepted during each access.

The reset_clk run checks ``rst_n`` alone:

- In mid-traffic: half of ``patterns`` is replayed, and ``rst_n`` falls for 6 cycles with
  events in the pipeline and slots issuing. Credits are returned throughout the reset. A type 1
  event is offered from the fall, and must be accepted within 4 edges after ``rst_n`` rises.
  A register access starts in the first ``reg_clk`` cycle after the rise. STATUS, CONFIG,
  CONTROL and the counters read their reset values (EVENTS 1). No request is sent. Then
  ``patterns`` is replayed in full on the same block, with no further reset, and must match.
- Against a register read and a register write of CONFIG: ``rst_n`` falls at every ``clk``
  cycle from 3 cycles before ``reg_req`` rises to 30 cycles after the latest ``reg_ack`` of an
  undisturbed access, for 5 and for 48 cycles. The longer reset is seen in reg_clk for
  several ``reg_clk`` edges. Every access gets exactly one ``reg_ack``. A write whose
  ``reg_ack`` was not taken when ``rst_n`` fell is in effect after the reset, also when its
  pulse was in flight at the fall, one taken more than three cycles before is cleared, and
  either outcome is accepted between the two. A read returns the old value when acknowledged
  before the fall, the reset value when it started after the fall, and one of the two
  otherwise. The run fails if no trial had a pulse in flight at the fall or an access open
  while the clk reset was surely seen, and it prints how many pulses were in flight, how many
  started after the fall and before the rise, and at how many ``reg_clk`` edges an access was
  open while the clk reset was surely seen. The event offered during each reset is
  accepted within 4 edges of the rise, and EVENTS then reads 1. The run prints how many trials
  fell into each of these cases and with which outcome.

The reset_reg run checks ``reg_rst_n`` alone:

- In mid-traffic: ``workload`` is replayed and must match, while register reads of ID and
  writes of the case's own CONFIG value run beside it, each cut by a ``reg_rst_n`` pulse at a
  different phase. An access offered right after each pulse is served with correct data.
- Against a write of CONFIG, a flush and a read of ID with the clk side idle: ``reg_rst_n``
  falls at every ``clk`` cycle from ``reg_req`` rising to 30 cycles after the latest ``reg_ack``
  of an undisturbed access, for 3.5 ``reg_clk`` cycles. The requester drops ``reg_req`` at the
  fall, and no ``reg_ack`` may follow for that access. A write acknowledged before the fall is
  in effect, and one cut before the bridge's first edge is not. Either outcome is accepted
  between the two. A flush is applied at most once, and exactly once when acknowledged. An
  access offered right after the reset is served.

The counters run checks the upper counter bits, which no signed-off run reaches:

- one +1 stream of demand misses is offered back to back from line 0x4000_0000 upward, with
  ``cross_region`` set and credits returned 4 cycles after each request, until the bench has
  seen 2^24 + 4096 requests. The stream crosses a region every 64 events, and the slot issues
  about one request per event.
- once the intake is empty and the port idle, ISSUED must equal the requests and EVENTS the
  acceptances that the bench counted, both above 2^24.

It takes about 150 s, which is beyond the time of the signed-off runs together, so it runs
outside sign-off as ``make bench-counters``. On the RTL as it stands it counts 16,781,379
events and 16,781,374 requests and passes.

Mutants
~~~~~~~

The sign-off mutant check draws 30 mutants over all modules and 20 more in control logic. Four of
them survive every signed-off run:

======  ===============================================  ======================================
number  change                                           status
======  ===============================================  ======================================
14      ``clk`` inverted at the write clock of state     survives, bounded proof undecided
        bank 5
16      bit 24 of ISSUED stuck at 0                      caught by ``+test=counters`` only
95      ``valid`` stuck at 1 in the victim match of      proved equivalent on one slot
        slot 2
103     ``valid`` stuck at 1 in the old-id match of      proved equivalent on one slot
        slot 1 (numbered 104 before the gate enable
        change)
======  ===============================================  ======================================

Mutant 14 writes state bank 5 at the falling edge in T instead of the edge that ends T. Its write
address, data and enable come from flops, so the word written is the same. The only read that
differs is one of the same word on the edge that ends T, which returns the new word instead of the
old, and S replaces that word by forwarding from U. A stale read data word goes on only with a
drop or an empty stage, and the slot stage reads the state fields of an event only when the event
trained its stream. A bounded proof of the whole block found no difference, but it ends before the
first read that could return a word written early, so the mutant stays a survivor.

Mutants 95 and 103 change only a free slot. The victim match of 95 can open the slot's clock gate,
and the flops then load what they hold. The old-id match of 103 can load ``id`` and step ``rel``.
Nothing reads ``id`` or ``rel`` while ``valid`` is 0, and the allocation that takes the slot loads
every field again. Both were proved equivalent for one slot, with its inputs held to what the slot
stage can drive, first on the slot of release 1.0 (runs/mutants-3.rst) and again on the slot with
the precomputed gate enable, which needs one more input assumption, itself proved on the 18 slots
of ``l2pf_slots`` (runs/mutants-5.rst, with the harness). The proofs over all 18 slots without the
assumptions stopped undecided after 30 to 40 minutes, and the step from one slot to 18 rests on
reasoning, not on a run.

Mutant 16 needs 2^24 requests, so only the counters run catches it, with ``counters: ISSUED reads
0x0000103e after 0x0100103e requests`` on a copy of the RTL with the mutation made by hand. It
stays a survivor of the sign-off check. A preload of the counter through a hierarchical reference
was not used: the mutant check and the gate-level runs simulate flattened netlists, in which that
name does not exist, so such a bench would build on the RTL only.

Figures
~~~~~~~

=====================================  ===========================================================
figure                                 meaning
=====================================  ===========================================================
``train_events_per_kcycle``            events accepted per 1000 cycles over the steady window of
                                       ``workload``: the longest run of events offered back to
                                       back, from its first offer to its last acceptance, less its
                                       first and last tenth (cycles 1004 to 9040)
``workload_window_start_ns``,          the steady window in simulation time, for the power
``workload_window_end_ns``             activity
``train_to_request_cycles``            cycles from the acceptance of the confirming event of
                                       ``latency`` to its first request
=====================================  ===========================================================

The sign-off command reads these figures from the runs ``workload`` and ``latency``. Two more
figures, on the replay cases ``hazards_2`` and ``crossing_3``, measure traffic that those runs
leave out. ``make requirement-cases`` (``scripts/requirement_cases.py``) computes them from the
case files, which hold the RTL's cycles because the runs ``hazards`` and ``crossing`` fail on
any cycle in which the RTL accepts an event or sends a request other than the files say:

=================================  =================================================  ==========
figure                             meaning                                            bound
=================================  =================================================  ==========
``walk_events_per_kcycle``         events of ``hazards_2`` accepted per 1000 cycles,  at least
                                   from the first offer to the last acceptance        1000
``crossing_to_request_cycles``     cycles of ``crossing_3`` from the acceptance of    at most 9
                                   the last event to the last request, which that
                                   event releases
=================================  =================================================  ==========

A figure that misses its bound passes the check only while ``signoff/pending`` holds its row
(``project:requirements:walk_events_per_kcycle``, ``project:requirements:crossing_to_request_cycles``),
and a listed row whose figure is met fails it. ``make requirement-cases-case`` runs the check
with an empty pending list and on a copy of the cases in which ``hazards_2`` is accepted back to
back; both must fail.

Not checked
~~~~~~~~~~~

- Scan: ``scan_en`` and ``scan_in`` are held at 0 and ``scan_out`` is not read.
- ``CONTROL.flush`` reading 1 while a flush is in progress, since a register access is longer
  than a flush with the pipeline this short.
- A counter clear in the same cycle as a count, and counter wrap. Counter bits above 23 are
  reached only by ``+test=counters``, for ISSUED and EVENTS.
- A register address with ``reg_addr[1:0]`` not 0, which the requester must not send.

Own simulations
---------------

Two short simulations cover what the sign-off command does not.

- ``make reset-sim`` runs the RTL in Icarus with four-state values. Both resets are held low for
  five reg_clk cycles with both clocks running and then released. During the reset
  ``tr_ready``, ``pf_req_valid`` and ``reg_ack`` must be 0, and over 2,600 idle clk cycles after
  it none of the control and data outputs may be X or Z. ``make reset-sim-case`` runs the same
  bench without the reset and must fail.
- ``make scan-sim`` writes the netlist of the stitched database, takes cell models from the
  restricted Liberty at run time, and shifts a 256-bit pattern through each of the 16 chains
  with ``scan_en`` at 1 and both clocks at 10 ns. Each chain must deliver its pattern after
  exactly its length, inverted when the length is odd. ``make scan-sim-case`` cuts the SI of
  one flop in a copy of the database and must fail.
