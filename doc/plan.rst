Arzamas-L2PF plan
=================

Arzamas-L2PF is the L2 multi-stride data prefetch engine of one server core. It takes L2
demand misses and first hits on prefetched lines from the L2 tag pipeline, learns stride
patterns inside 4 KB regions, follows a stream from one region into the next through a
region-link table, and issues prefetch line addresses into the L2 request queue. It is one
flat hard block, top module ``l2pf``, in ASAP7 at 850 MHz (SS, 0.63 V, 100 C), with 20
``fakeregfile_64x64`` macros and a planned 47,000 cell instances.

Training follows "Multi-Strided Prefetching Using Adjacent Region Table" (Shim, Jun, Lee),
sections 3 and 4: per region, two steady strides with repeat counts and two transient
strides form a pattern, a recurrence count confirms it, and an adjacent-region table lets a
stream keep its pattern when it crosses into the next region. We key the link table by the
region to be entered, keep the stream's state in macros and its valid bits in flops, and
run the whole update in one cycle so that the next event of a stream sees it.

What is seen at the ports and registers, cycle by cycle, is in the interface notes
(doc/interface.rst). This plan gives the structure behind it, the tables and their fields,
the training rules, the floorplan, the clocks and the budgets.

Addresses and tables
--------------------

Every address in the block is a 46-bit line address (64-byte lines).

==============  ===============  =========================================
field           bits             use
==============  ===============  =========================================
region          ``addr[45:6]``   4 KB region, 40 bits
offset          ``addr[5:0]``    line inside the region
set             ``addr[11:6]``   index of the stream and link tables
tag             ``addr[45:12]``  stream tag and link key, 34 bits
==============  ===============  =========================================

==============  ==================  ======================  ==================================
table           organisation        macros                  flops
==============  ==================  ======================  ==================================
stream tags     8 ways x 64 sets    8, one per way          valid 512, tree PLRU 7 x 64
stream state    8 ways x 64 sets    8, one per way          none
region links    4 ways x 64 sets    4, one per way (key)    valid, way, direction 64 x 4 x 5;
                                                            tree PLRU 3 x 64
==============  ==================  ======================  ==================================

A stream entry is named by its id ``{set, way}`` (9 bits). The tag word holds the 34-bit tag
in bits 33:0; bits 63:34 are written 0. The link word holds the 34-bit key in bits 33:0.

State word
~~~~~~~~~~

=========  =======  ===========================================================
bits       field    meaning
=========  =======  ===========================================================
5:0        last     offset of the last trained event
13:6       s0       steady stride 0, signed, in lines
21:14      t0       transient stride 0
29:22      s1       steady stride 1
37:30      t1       transient stride 1
39:38      n0       repeat count of s0, 1 to 3
41:40      n1       repeat count of s1, 0 to 3 (0: no s1 and t1 in the pattern)
43:42      phase    next expected element: 0 s0, 1 t0, 2 s1, 3 t1
45:44      count    repeats of the current steady stride done in this period
48:46      mode     0 new, 1 learn s0, 2 learn s1, 3 learn t1, 4 verify, 5 confirmed
51:49      recur    periods seen, saturating at 7
54:52      conf     confidence, saturating at 7
55         dir      1 up, 0 down (set at confirmation)
56         linked   a link has been made for this stream
63:57      unused   written 0
=========  =======  ===========================================================

Tree PLRU
~~~~~~~~~

The 8-way tree has bits ``p[0]`` (root), ``p[1]`` (ways 0 to 3), ``p[2]`` (ways 4 to 7) and
``p[3]`` to ``p[6]`` (pairs 0-1, 2-3, 4-5, 6-7). A bit of 0 points the victim search to the
lower half. Touching way ``w`` sets every bit on its path to point away from ``w``. The
victim is the way reached by following the bits from the root. The 4-way link tree works the
same way with ``p[0]`` (root), ``p[1]`` (ways 0-1), ``p[2]`` (ways 2-3). Every victim choice
takes the lowest-numbered invalid way first and uses the tree only when all ways are valid.
All PLRU bits reset to 0.

Pipeline
--------

One training event is accepted and at most one prefetch issued per cycle.

=====  =====  ==============================================================================
stage  cycle  work
=====  =====  ==============================================================================
A      0      ``tr_valid && tr_ready`` writes the 4-entry intake
L      1      intake head drives the set to the 8 tag and 4 link banks
M      2      tag compare with bypass, link compare, hold, victim, valid and PLRU update,
              state bank read address
S      3      8:1 state select, forwarding, read of the four link sets that T uses
T      4      training update, link table update, tag, state and link writes
U      5      slot search, free, retarget, refresh or allocate
R      6      round-robin grant over eligible slots, slot address advance
F      7      32-entry duplicate compare, filter insert
O      8      credit check, ``pf_req_*`` driven from the request register
=====  =====  ==============================================================================

An event accepted in cycle 0 that confirms a stream is seen at the request port in cycle 8
when a credit is available. The intake is the L stage register. The issue side (R, F, O)
stalls only when O holds a request and no credit is left.

Ordering
~~~~~~~~

Every event sees the tables exactly as all older events left them. The reference model is
sequential, one event at a time, and the RTL matches it as follows.

- Stream valid bits and PLRU bits are updated at the end of M, so M itself is in order.
- Tag, state and link words are written at the edge that ends T. A macro read on that edge
  returns the old word. An event in M therefore compares its region with the allocations and
  migrations of the older events in S, T and U (the U register is the write register), the
  newest first, in place of the macro's tag for the set and way that each of them writes, so
  the tag it overwrites is hidden too. Its link keys are compared likewise with the links
  written by the event in U.
- The state word of an event in S is forwarded from the event in U when both name the same
  entry, and in T from the event in U likewise. Together these cover the older events in S,
  T and U.
- Every change to the link flops (new links, clears, PLRU) is made at the end of T, in event
  order. T takes the sets above, below and two away from its event, and its own set, from
  registers that S loads. Each of them takes the change that the event in T makes at the end
  of the same cycle, so it holds what the link flops hold when the event reaches T.
- The set and region compares of M with S, T and U, and the stream valid bits of M's set, are
  made a cycle early for the event that enters M, with this cycle's stream update merged in.
- A link made in T is known only at the end of T. An event in M that misses the stream table
  is therefore held for a cycle while the S or T stage holds an event (other than a dropped
  one) whose set differs from its own by one or two, modulo 64. Every change that an event
  makes to the link table lies within two sets of its own, and in its own set it touches only
  links keyed by its own region, which an event of that region never reads because it hits the
  entry allocated for it. An event that hits the stream table never reads the link table, so
  this rule covers every case. While held, the event makes no update, the intake does not
  advance, and the tag and link banks read its set again. The hold costs up to two cycles when
  a stream crosses into the next region directly behind one of its own events.
- The link words written by the event in U (at most two, in different banks and sets) are
  compared in M in place of the macro's word for their set and way, as tags are.

Training
--------

The T stage computes the event's delta and the next state word in one cycle.

Kinds of event, decided in M:

- hit: the region's tag is valid in the set. The delta is ``offset - last``.
- migrate: the stream table misses and a valid link in the set carries the event's tag as its
  key. The stream is moved: a new entry is allocated in the event's set, the linked entry
  ``{set - 1, way}`` (link direction up) or ``{set + 1, way}`` (down) is invalidated, and its
  state is trained with the delta across the boundary, ``offset + 64 - last`` going up or
  ``offset - 64 - last`` going down. The state's dir is kept. A migration against the
  stream's direction is a step back over the boundary, as in the pattern -1, -1, +6.
- allocate: both miss and the event is a demand miss (type 0). A new entry gets ``last =
  offset`` and mode new, every other field 0.
- drop: both miss and the event is a first hit on a prefetched line (type 1). Such an event
  belongs to a stream that is no longer held, and allocating for it would only evict a live
  stream. Events leaving the intake while ``train_en`` is 0 are dropped too, without a lookup,
  and are never held. A drop changes nothing, the PLRU bits included.

An allocation or a migration whose new way holds a valid entry evicts it: the links that name
the victim are cleared and the victim's slot is freed. The stream PLRU is touched by every hit
(a hit with delta 0 too) and by the new way of an allocation or migration. Invalidating the old
entry of a migration leaves the old set's PLRU as it was.

When two valid links in the set carry the event's key, the one whose direction matches the
side of entry wins: offset below 32 takes the up link, otherwise the down link. Among several
links of the preferred direction, or with none of it, the lowest matching way wins.

A hit with delta 0 changes nothing (the state is written back unchanged and the slot side
ignores the event). Otherwise ``last`` becomes the offset and the mode advances:

- new: ``s0 = d``, ``n0 = 1``, mode learn s0.
- learn s0: if ``d == s0`` and ``n0 < 3``, then ``n0 += 1``. If ``d == s0`` and ``n0 == 3``, the
  stream is a plain stride: ``t0 = s0``, ``n1 = 0``, ``phase = 0``, ``count = 0``, ``recur = 1``,
  mode verify. Otherwise ``t0 = d``, mode learn s1.
- learn s1: if ``d == s0``, the pattern is ``s0`` times ``n0`` then ``t0``: ``n1 = 0``,
  ``recur = 1``, mode verify, and the position moves one step from the start of the period,
  to (0, 1), or to (1, 0) when ``n0 = 1``. This delta is the first ``s0`` of the next period
  and completes no period. Otherwise ``s1 = d``, ``n1 = 1``, mode learn t1.
- learn t1: if ``d == s1`` and ``n1 < 3``, then ``n1 += 1``. Otherwise ``t1 = d``, ``recur = 1``,
  ``phase = 0``, ``count = 0``, mode verify.
- verify: if ``d`` equals the expected stride, the position advances and ``recur`` counts a
  completed period. Otherwise the stream starts again: ``s0 = d``, ``n0 = 1``, ``recur = 0``,
  mode learn s0. A restart changes no other field, so ``linked`` stays as it was.
- confirmed: if ``d`` equals the expected stride, the position advances and ``conf`` rises by
  one, saturating at 7. Otherwise the position still advances and ``conf`` falls by one. At 0
  the stream starts again as in verify. ``recur`` does not change while confirmed.

A migration keeps the state's ``dir``. After any
step, a stream in verify with ``recur`` at or above the confirmation threshold
(a threshold of 0 counts as 1) becomes confirmed with ``conf = 4`` and its direction set from
the net movement of one period, ``n0*s0 + t0 + n1*s1 + t1`` (the last two terms only when
``n1 > 0``): up when positive, down when negative, and the sign of ``s0`` when 0. A pattern of
-1, -1, +6 therefore moves up, as does -1, +3.

The expected stride is ``s0``, ``t0``, ``s1`` or ``t1`` by phase. The position advances as
follows, and a period is complete when it returns to phase 0 from phase 1 or 3:

=====  ==========================================  ============================
phase  condition                                   next (phase, count)
=====  ==========================================  ============================
0      ``count + 1 < n0``                          (0, count + 1)
0      otherwise                                   (1, 0)
1      ``n1 == 0``                                 (0, 0), period complete
1      otherwise                                   (2, 0)
2      ``count + 1 < n1``                          (2, count + 1)
2      otherwise                                   (3, 0)
3      always                                      (0, 0), period complete
=====  ==========================================  ============================

Links
~~~~~

A stream makes a forward link when it becomes confirmed and ``linked`` is 0, and at every
migration (which keeps ``linked`` at 1). The forward link goes into set ``set + 1`` (dir up) or
``set - 1`` (dir down), modulo 64, with the tag of region ``region + 1`` or ``region - 1`` as its
key. No link is made past either end of the address space (region 0 going down, region
``2^40 - 1`` going up); ``linked`` is still set.

A migration in the stream's direction (link direction equal to ``dir`` after the step) also
makes a return link for the region just left, in the set on the other side, so that a pattern that steps
back over the boundary finds its stream again. A migration against the stream's direction
makes only the forward link, which then points from the region just left.

A link's flops hold the way of the entry it names and the side that entry is on: up for an
entry in the set below the link, down for one in the set above. A forward link of a stream
going up is therefore an up link, and its return link a down link. The forward link's way is
the lowest invalid way of its set, else the tree victim. The return link's way is the lowest
invalid way of its set other than the forward link's way, else the tree victim, and when that
is the forward link's way, the other way of the same pair. The two links therefore sit in
different banks and are written in the same cycle. When no forward link is made (a migration
into the first or last region of the address space), the return link's way is chosen like a
forward link's. The ways of an event's new links are chosen with its own clears applied, so a
way that it clears counts as invalid. Each written way is touched in its own set's PLRU, which
is touched only when a link is written.

A link never outlives its stream. An allocation or a migration whose new way holds a valid
entry ``{s, v}`` clears the links naming it (up links with way ``v`` in set ``s + 1``, down links
with way ``v`` in set ``s - 1``). A migration clears the links naming the entry it leaves in the
same way, the link it used among them. In the event's own set that link is the only one that
can name the entry left, since a valid link always names the entry holding the region next to
its key and no set holds two links with the same key and direction. All link changes of one
event lie within two sets of its own and are made together at the end of its T stage, clears
first.

Issue side
----------

``NUM_SLOTS`` slots (16 to 24, set after the first synthesis) run confirmed streams ahead
of demand. A slot holds the stream id, the next line address (46 bits), a copy of the
pattern (strides and repeat counts), its own phase and count, the lead (0 to 15), the
region position ``rel`` (-3 to 3, the region of the next address relative to the stream's
current region), the direction, the fill hint and a stop bit. Each slot has its own 46-bit
adder. The rules are in the interface notes because they set the order of requests.

The duplicate filter holds the last 32 addresses sent on into O, first in first out. The
credit counter starts at 8 (``PF_CREDITS``).

A stream that stops keeps its slot until its entry is evicted, it loses its confirmation or
its slot is replaced. Its lead stays at the prefetch distance, so the slot issues nothing
more. Each slot has a referenced bit, set whenever a training event of its stream touches it.
A newly confirmed stream that finds no free slot takes the lowest-numbered slot whose
referenced bit is 0. When every referenced bit is 1, none is replaced and every referenced bit
is cleared, so the slots whose streams then go quiet are the next to be replaced. A stream's
entry can stay valid long after the stream ends when later traffic uses other sets, so
waiting for eviction alone could leave every slot idle while live streams get no
prefetches.

Floorplan
---------

The core is near 1.6:1 in height to width at 52% utilization, counting cells, taps and macros.
The outline was frozen at RTL freeze and the limits hold the die to at most 26,200 um2.
``flow/floorplan.tcl`` sets the core to the frozen 124.308 by 198.990 um and prints beside it
the outline that it computes from the synthesized cell area times a growth
factor, plus the 20 macros (234.08 um2 each) and the taps, and never goes below the width
that the macro columns need (117.44 um: the west band, four columns of 8.36 um and two
channels of 24 um).

The first estimate used a growth of 1.5. The RTL with return links synthesizes to 50,640 cells
and 6,456.8 um2 of cells. Its first run on the outline of growth 1.5 (131.9 by 211.1 um) had
7,840 um2 of cells and taps after the tree's repair, a growth of 1.21 (runs/place-3.rst). We fix
the growth at 1.25, which leaves room for the repair after routing. The outline is then 124.3 um
wide and 199.0 um tall inside the core margin, 1.60:1, at a planned 51.9%. The routed run on it
measured a growth of 1.22 and 50.7% (runs/route-2.rst).

- Macros stand in four columns of five, R0 or MY only, so their M4 pins stay on horizontal
  tracks. C1 (MY) and C2 (R0) face a channel of about 24 um that holds the L and M logic, C3
  (MY) and C4 (R0, flush with the east edge) a second channel that holds S and T. C1 holds tags 0
  to 3 and link 0, C2 tags 4 to 7 and link 1, C3 states 0 to 3 and link 2, C4 states 4 to 7 and
  link 3. The columns span y 10.8 to 159.8 um.
- The band above the columns holds the register block next to the north pins. The 15 by 15 um
  keep-out in the northeast corner has its rows cut before taps and the grid, a placement
  blockage and M1 to M4 routing blockages.
- The west band holds the intake next to the training pins, then the slots, arbiter, filter
  and output next to the request pins.
- Power: M1 and M2 follow-pin rails, M5 and M6 straps that also tie the macros' M4 pins, sparse
  vertical M7 straps that join M6 to M8, and an M8 and M9 mesh whose M9 straps are the supply
  pins. M8 and M9 carry no signals, so their straps take the deck's largest width, 2.0 um, at
  the wide-metal spacing of 1.0 um, one pair every 6.0 um. The top feeds the M9 pins at bumps
  50 um apart for each rail, and most of the drop then lies along M9 between the bumps
  (runs/grid-1.rst). Signals use M2 to M7, with M1 for cell pins.
- Clocks: ``clk`` enters mid-west and ``reg_clk`` north. The macros are taken off the tree
  before clock tree synthesis and hung on the register tree after it. Leaf clusters hold up to
  30 registers within 50 um; a leaf whose clock-pin slew is estimated above 45 ps at SS after
  the tree gets a BUFx12 in place of its BUFx8, for the 60 ps limit at TT. On such a leaf the
  wire to the far registers sets much of the slew, so a leaf estimated above 60 ps is split in
  two instead. The routing of the leaf nets decides the rest: 52.8 ps at TT on the build of
  runs/signoff-6.rst, 65.2 ps on one whose widest leaf was upsized and not split
  (runs/closure-1.rst, runs/closure-2.rst).

Clocks and resets
-----------------

===========  ========  ==========================================
clock        period    domain
===========  ========  ==========================================
``clk``      1.176 ns  everything but the register-port bridge
``reg_clk``  10 ns     register-port bridge, asynchronous to clk
===========  ========  ==========================================

Modes are ``func`` and ``shift``. In shift, ``scan_en`` is 1 and both clocks run at 10 ns.
``rst_n`` resets the clk domain and ``reg_rst_n`` the reg_clk domain; each is synchronised in
its own domain by two flops and then used as a synchronous reset, since no ASAP7 scan flop has
an asynchronous reset. The handshake outputs are also forced low by the raw reset pin of their
own domain next to the pins (``tr_ready`` and ``pf_req_valid`` by ``rst_n``, ``reg_ack`` by
``reg_rst_n``), and the same gated signals qualify the internal writes.

``rst_n`` does not reach ``reg_ack``. A raw reset of the other domain, gating a one-cycle pulse,
could reach the requester's flop and the bridge's own flop on opposite sides of a reg_clk edge,
so that one sees the acknowledge and the other does not. Instead the clk domain's synchronised
reset crosses into reg_clk through a two-flop synchroniser, and while it is seen there no new
acknowledge pulse starts. A pulse that has started always completes, and the bridge ends its
request with the pulse it drives, not with the gated pin.

Each reset synchroniser has two flops and a third that holds the synchronous reset, so a
domain's reset acts three to four edges after its pin falls and ends three to four edges after
it rises. The pin gating is held until then.

Full scan has 16 chains: 0 to 14 in the clk domain, balanced, and 15 in the reg_clk domain.
They are stitched by location on the global placement, so that CI can simulate them, and
stitched again once the clock tree is built. The useful skew spreads the clk arrivals over
about 200 ps at SS, and a hop into a later clock needs hold buffers. The second stitch gives
each chain whole clock nets and orders it by wire length plus the hold buffers that each step
between clock nets is expected to need (runs/scan-restitch-1.rst). A chain's first flop is on a
path from its ``scan_in`` port and its last on a path to its ``scan_out`` port, so both count
as port registers and must stay within 5% of the period of their clock's mean arrival. The
second stitch takes them from the flops whose arrival at SS lies within 20 ps of the mean, and
costs any other end out of reach (runs/closure-1.rst).
Clock gates are LVT ICG cells behind ``l2pf_clock_gate`` with the test enable on ``scan_en``.
There is one per slot, per group of four filter entries, per group of settings and per
counter but EVENTS. The intake entries and the EVENTS counter are clocked freely. Both load
straight from the training port, and behind a gate the bench's input changes at the edge
would be seen by simulators in different orders.

Cell list
---------

The yield team's cell list is applied by ``scripts/restrict_liberty.py`` (``make lib``). It reads
the kit's NLDM Liberty files of the three flavours at SS, TT and FF and writes copies under
``build/lib`` without the barred cells. Synthesis, every OpenROAD stage and every repair read only
these copies, so a barred cell can never be chosen. The script also writes ``build/lib/cell_list.txt``
with every kept and removed cell of each file and the rule that removed it.

=======================  ======================================================  ========================
rule                     cells removed                                           in each file
=======================  ======================================================  ========================
``aoi_oai_three_input``  AOI and OAI cells with a three-input group (AOI31,       10 in AO, 10 in OA
                         AOI311, AOI32, AOI321, AOI322, AOI33, AOI331, AOI332,
                         AOI333 and the OAI twins)
``maj_fa_ha``            MAJx2, MAJx3, MAJIxp5, FAx1, HAxp5                      5 in SIMPLE
``below_1x``             every logic cell below 1x drive, by the ``xp`` in its   9 in AO, 9 in OA,
                         name (AOI21xp5, NAND2xp5, INVxp67, and the HB hold      15 in SIMPLE,
                         buffers)                                                6 in INVBUF
``slvt_sequential``      every cell of the SLVT sequential file: flops, scan     33 in SEQ of SLVT
                         flops, latches and clock gates
=======================  ======================================================  ========================

A rule is checked in order, and a cell is counted under the first that bars it, so AOI22xp5
counts as below 1x and AOI31xp33 as a three-input group. From the run output of ``make lib`` in
the build of the signed-off run (runs/signoff-3.rst), each corner gives these removed and kept
counts per file:

=======  ==  ==  ======  ======  ===  =======  ====
flavour  AO  OA  SIMPLE  INVBUF  SEQ  removed  kept
=======  ==  ==  ======  ======  ===  =======  ====
LVT      19  19  20      6       0    64       138
RVT      19  19  20      6       0    64       138
SLVT     19  19  20      6       33   97       105
=======  ==  ==  ======  ======  ===  =======  ====

Over the 45 files that is 1,143 cells kept and 675 removed (225 a corner). The macro's view is
copied unchanged. Tap, filler and decap cells are not logic and stay. The script stops when a
rule removes nothing from a file where it applies, or when a cell that must stay (NAND2x1,
SDFHx1, ICGx1 and a few more) is missing, so a renamed kit file cannot pass unnoticed.

The kit's DRC and LVS decks still apply because the script only removes. It deletes whole cell
groups from run-time copies of the Liberty files and changes no remaining cell, and it touches
no LEF, GDS or SPICE netlist of the kit. Every cell in the layout is therefore a kit cell with
its own layout, abstract and netlist, and the block is one that the kit's decks already cover.
The cell report (doc/cell_report.rst) confirms that no netlist or database of the run holds a
removed cell.

Module map
----------

=======================  =========================================================
module                   contents
=======================  =========================================================
``l2pf``                 top: ports, reset synchronisers, pin gating, wiring
``l2pf_intake``          4-entry training intake (A, L)
``l2pf_table``           stream, state and link tables (L, M, S, T) with the 20 macros
``l2pf_train``           one-cycle training update (T), combinational
``l2pf_slots``           issue slots, slot stage U, round-robin grant R
``l2pf_filter``          duplicate filter (F)
``l2pf_output``          request register, credits (O)
``l2pf_regs``            configuration, status and counters (clk domain)
``l2pf_reg_bridge``      four-phase register-port bridge (both domains)
``l2pf_sram_64x64``      wrapper of ``fakeregfile_64x64``
``l2pf_clock_gate``      wrapper of the ICG cell
``l2pf_sync``            two-flop synchroniser
``l2pf_reset_sync``      reset synchroniser
=======================  =========================================================
