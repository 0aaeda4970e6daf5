Arzamas-L2PF interface
======================

This note gives what is seen at the ports and registers of ``l2pf``, fully enough to verify
the block from. Cycle numbers count rising edges of ``clk``. A signal "in cycle n" is the value
sampled at the end of cycle n. The structure behind these rules is in the plan
(doc/plan.rst).

Ports
-----

======================  =====  =====  ============================================================
port                    dir    clock  meaning
======================  =====  =====  ============================================================
``clk``                 in            main clock, 850 MHz
``rst_n``               in     async  clk-domain reset, active low
``tr_valid``            in     clk    training event offered
``tr_ready``            out    clk    intake can take an event
``tr_addr[45:0]``       in     clk    line address of the event
``tr_type``             in     clk    0 demand miss, 1 first hit on a prefetched line
``pf_req_valid``        out    clk    prefetch request sent this cycle
``pf_req_addr[45:0]``   out    clk    prefetch line address
``pf_req_hint[1:0]``    out    clk    0 fill L2, 1 fill last-level cache only; 2 and 3 never sent
``pf_credit``           in     clk    one credit returned this cycle
``reg_clk``             in            register-port clock, 100 MHz, asynchronous to clk
``reg_rst_n``           in     async  reg_clk-domain reset, active low
``reg_req``             in     reg    access request (level)
``reg_write``           in     reg    1 write, 0 read
``reg_addr[11:0]``      in     reg    byte address
``reg_wdata[31:0]``     in     reg    write data
``reg_ack``             out    reg    one-cycle acknowledge
``reg_rdata[31:0]``     out    reg    read data, valid with ``reg_ack``
``scan_en``             in     both   scan shift enable, 0 in functional mode
``scan_in[15:0]``       in     both   scan chain inputs
``scan_out[15:0]``      out    both   scan chain outputs
======================  =====  =====  ============================================================

Training port
-------------

An event is accepted in a cycle in which ``tr_valid`` and ``tr_ready`` are both 1. The source
must hold ``tr_valid``, ``tr_addr`` and ``tr_type`` until the event is accepted. ``tr_ready`` is
1 in a cycle when the intake holds at most 3 events at its start (the event in L counts), no
flush is in progress, and neither the pin nor the synchronised ``rst_n`` is asserted. It is driven from a flop and gated by ``rst_n`` at the pin.

The intake passes its oldest event to the lookup (stage L to M) in every cycle unless the
event in M is held (plan, Ordering) or a flush is in progress. An event accepted into an empty
intake is looked up in the next cycle, so with no hold the intake never holds more than one
event and ``tr_ready`` stays 1. Each hold leaves one more event in the intake, and four
leave it full. The intake drains by one event in each cycle with no event offered.

One event is accepted in every cycle only for traffic that the hold leaves alone. An event
that misses the stream table is held in M for each cycle in which S or T holds an event one
or two sets from its own that is not dropped, so it waits at most two cycles, until the two
events before it have left T. Where every event is such a miss one set from the event before
it, as in a walk with a 4 KB stride of first touches, each event waits two cycles, and the
block accepts one event in three cycles once the intake is full. This falls short of the requirements' one
event per cycle, and is listed as a miss.

Request port
------------

``pf_req_valid`` is 1 in a cycle when the request register holds a request and the credit
count at the start of the cycle is above 0. That cycle sends the request and takes a credit. The L2 request queue must
take every request sent. ``pf_req_addr`` and ``pf_req_hint`` show the request register.
They are valid while ``pf_req_valid`` is 1. A request that waits for a credit is already
shown while ``pf_req_valid`` is 0, and an empty request register shows its last request.
Both are 0 after reset.

Credits
~~~~~~~

The credit count resets to 8. In each cycle it falls by one for a request sent and rises by
one for ``pf_credit``. A return in a cycle that sends a request leaves it unchanged. A return
at 8 with no request sent is ignored and sets the sticky credit error. A return in a cycle of
the count at 8 with a request sent is counted normally (the count stays at 8). Returns while
``rst_n`` is 0 are ignored. Because the count restarts at 8, ``rst_n`` must also reset the L2
queue's prefetch credit logic (integration notes).

Issue order
-----------

The order of requests is set by the slots, the arbiter, the filter and the credits.

Slot stage (U)
~~~~~~~~~~~~~~

An event reaches U three cycles after it leaves M. Its actions, in this order:

1. An allocation or migration over a valid entry frees the slot that holds the victim's id.
2. Migration retargets the slot that holds the old id to the new id, and ``rel`` falls by one
   going up or rises by one going down.
3. If the event trained its stream (it was not dropped and its delta was not 0):

   - If the stream is confirmed after the event and a slot holds its id, then when the
     stream was confirmed before the event, the delta matched the expected stride and
     ``lead > 0``, the lead falls by one. Otherwise the slot is re-anchored (below).
   - If the stream is confirmed after the event and no slot holds its id, the lowest-numbered
     free slot is allocated and anchored. A slot freed in step 1 counts as free. With no free
     slot, the lowest-numbered slot whose referenced bit is 0 is replaced: it takes the
     stream's id and is anchored. When every referenced bit is 1, no slot is replaced and
     every referenced bit is cleared.
   - If the stream is not confirmed after the event, a slot holding its id is freed.

   The hint becomes 0 when ``conf`` after the event is at or above the hint threshold, else
   1, in every slot that this step touches. Every slot that this step lowers or anchors has
   its referenced bit set.

A slot's referenced bit is 0 after reset and flush and in a slot that is freed. It is used
only to choose a slot to replace, so a stream that ends stops holding a slot once a newly
confirmed stream needs it.

Anchoring a slot at an event with address ``a`` and stream position ``p`` after the event
(the element expected next) loads: next address ``a + stride(p)``, the slot's own position
advanced one step from ``p``, ``lead = 0``, ``rel = floor((a[5:0] + stride(p)) / 64)``, the
pattern, the direction, the hint, and the stop bit set when the sum leaves 0 to
``2^46 - 1``.

Grant (R)
~~~~~~~~~

A slot is eligible when it is valid, not stopped, ``lead`` is below the prefetch distance,
``issue_en`` is 1, and ``rel`` is 0 or, with ``cross_region`` set, +1 for a stream going up or
-1 for one going down. The issue side is stalled when the request register holds a request
and the credit count is 0; then nothing is granted and F and O keep their contents.

The arbiter grants the first eligible slot after the last granted one, in index order,
wrapping around; after reset it starts at slot 0. The granted slot's next address and hint go
to F. The slot then loads ``next + stride`` of its position, advances its position, adds
``floor((next[5:0] + stride) / 64)`` to ``rel`` (saturating at -3 and 3), raises ``lead`` by one
(saturating at 15), and sets its stop bit when the sum leaves the address space.

The arbiter sees every slot as it was at the start of the cycle, and U's changes take effect at
its end, so a slot allocated in U in cycle ``u`` can be granted in cycle ``u + 1``. A grant and
a U action on the same slot in the same cycle: the grant's request is sent on, with the hint
from the start of the cycle. A re-anchor, allocation or free in U wins over the grant's
advance (the re-anchored slot has ``lead = 0``). Otherwise both apply: ``lead`` moves by the
grant and by U (a decrement and a grant cancel), the grant advances the address, and a
retarget adds its ``rel`` step to the grant's, saturated once. The ``lead > 0`` test of step 3
uses the lead at the start of the cycle. A sum that leaves the address space sets the stop
bit and is kept modulo ``2^46``, and is never issued.

Filter (F) and output (O)
~~~~~~~~~~~~~~~~~~~~~~~~~

When not stalled, the candidate in F is compared with the valid filter entries (none after a
reset or flush). A match drops it and counts a duplicate. A stalled candidate is neither
compared nor counted until the stall ends. Otherwise it moves into the request register and is written into
the filter in place of the oldest entry. A candidate is compared with every address written
before it. The request register is free again in the cycle after it sends.

Latency
~~~~~~~

With no hold, free slots, credits and no other slot eligible, an event accepted in cycle
``c`` that confirms its stream is sent in cycle ``c + 8``. Every cycle that the event or an
event before it in the intake is held adds one. An event that enters the next region in the
cycle after its stream's last event misses the stream table, is held for two cycles while
that event is in S and then in T, and releases its request in cycle ``c + 10``, over the
requirements' 9 cycles. This is listed as a miss.

Cases that meet
~~~~~~~~~~~~~~~

=============================================  ============================================
case                                           outcome
=============================================  ============================================
events to one stream, set or region at         as if handled one at a time in order; a
distances 1 to 4                               miss one or two sets from an older event in
                                               S or T that is not dropped is held (plan,
                                               Ordering)
allocation, migration or link in flight        seen by every younger event; the tag and
                                               link key that it overwrites are hidden
                                               from every younger event
pattern stepping back over a region boundary   the return link moves the stream back with
                                               its strides
confirmed streams outnumber the slots          an unreferenced slot is replaced
two links with one key                         offset below 32 takes the up link
slot update and grant on one slot              Grant (R) above
filter insert and compare                      compare sees every earlier insert
credit return in an issue cycle                count unchanged
credit return at 8                             ignored, sticky error set
register write during traffic                  takes effect from the cycle after the
                                               clk side performs it; the order against
                                               events is free
flush during traffic                           Flush below
=============================================  ============================================

Registers
---------

Registers are 32 bits at word addresses; ``reg_addr[1:0]`` must be 0. Other addresses read
0 and ignore writes. All registers are in the clk domain and reset by ``rst_n``.

=======  =============  ======  =========================================================
addr     name           access  fields
=======  =============  ======  =========================================================
0x000    ID             RO      0x4C32_5046
0x004    CONTROL        RW      0 ``train_en`` (reset 1), 1 ``issue_en`` (reset 1),
                                2 ``cross_region`` (reset 0), 3 ``flush`` (write 1 to
                                start, reads 1 while in progress), 4 ``clear`` (write 1 to
                                clear the counters, reads 0)
0x008    CONFIG         RW      2:0 confirmation threshold (reset 2), 7:4 prefetch
                                distance (reset 4; 0 stops every slot), 10:8 hint
                                threshold (reset 6)
0x00C    STATUS         RW1C    0 sticky credit error (write 1 clears), 11:8 credit count
                                (RO)
0x010    EVENTS         RO      events accepted
0x014    ALLOCS         RO      stream allocations
0x018    MIGRATIONS     RO      link migrations
0x01C    ISSUED         RO      requests sent
0x020    DUPLICATES     RO      candidates dropped by the filter
=======  =============  ======  =========================================================

Counters are 32 bits and wrap. ALLOCS counts allocations only, not migrations. A counter adds
an event of cycle n at the end of cycle n + 1, so a read performed in cycle n + 2 or later
includes it, and a clear performed in cycle n + 1 leaves the counter at 0. ALLOCS and
MIGRATIONS take an allocation or migration as an event of the cycle in which it is in U. A
credit error in the same cycle as a write of 1 to the sticky bit leaves it set.
Unused bits read 0, and only ``reg_wdata[10:0]`` is stored. ``reg_rdata`` is 0 with the
acknowledge of a write and after ``reg_rst_n``.

Register handshake
~~~~~~~~~~~~~~~~~~

The requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``, holds them
until ``reg_ack`` is 1 for one reg_clk cycle, and then drops ``reg_req`` for at least one
cycle. ``reg_rdata`` is valid in the ``reg_ack`` cycle. Inside, the bridge captures the
request, raises a request level to the clk side, which performs the access once, holds the
read data and raises an acknowledge level. The bridge captures the read data, pulses
``reg_ack``, and drops its request. The clk side drops the acknowledge when it sees the
request low, and the bridge takes no new request until it sees the acknowledge low. An idle
bridge takes a request at the first reg_clk edge that sees ``reg_req``, and the request and
acknowledge levels each cross through a two-flop synchroniser, so the clk side performs the
access two or three clk edges after that reg_clk edge. An access takes about 4 reg_clk
cycles. ``reg_ack`` is a pulse of exactly one reg_clk cycle. It is
forced to 0 from ``reg_rst_n`` falling until the reg_clk domain's synchronised reset has ended.
``rst_n`` never cuts a pulse. While the clk domain's synchronised reset is seen in reg_clk
(through a two-flop synchroniser) no new pulse starts, and a pulse that has started completes.

Flush
~~~~~

A write of 1 to ``CONTROL.flush`` performed in cycle W:

- ``tr_ready`` is 0 from cycle W + 1 and the intake passes no event on from cycle W + 1.
- Events already in M to U finish normally.
- At the end of the first cycle after W in which M to U hold no event, every stream valid bit,
  link valid bit, PLRU bit, slot and filter entry is cleared. The clear wins over a filter
  insert and a grant's advance in that cycle. Events in R, F and O are not cleared, and the
  arbiter keeps its last grant.
- From the next cycle the intake passes events on again (those accepted before the flush are
  processed after the clear) and ``tr_ready`` follows the intake.

Resets
------

Each reset pin must stay low for at least three cycles of its own clock while that clock
runs. ``tr_ready`` and ``pf_req_valid`` are forced to 0 from ``rst_n`` falling, and ``reg_ack``
from ``reg_rst_n`` falling, until the synchronised reset of their domain has ended, so no
transfer completes while the logic behind a port is in reset. On the register port the clk
side performs no access while its reset is in effect, and no acknowledge starts while that
reset is seen in reg_clk.

``rst_n`` alone:

- From the pin falling, ``tr_ready`` and ``pf_req_valid`` are 0 and no event or request is
  transferred. Three or four clk edges later the synchronised reset clears the intake,
  pipeline, valid bits, PLRU, slots, filter, credits (to 8), counters, status and registers.
  Credit returns during the reset are ignored.
- The clk half of the register handshake is not cleared while a request is pending, so a
  four-phase transfer is never torn. ``reg_ack`` is not forced by ``rst_n``: a pulse that has
  started when ``rst_n`` falls completes. Until the clk domain's synchronised reset is seen in
  reg_clk, two to three reg_clk edges after it begins, the bridge can still acknowledge an
  access that the clk side performed before the reset. From then on no pulse starts until the
  clk reset is no longer seen in reg_clk, two to three reg_clk edges after it ends. A clk reset
  shorter than a reg_clk cycle can pass unseen in reg_clk, and then holds off no pulse. A
  register access that the clk side had not performed when its reset began is performed after
  the reset ends. A read returns the value from the cycle in which the clk side performed it.
- A write that the clk side performed before its reset began is written again once the reset
  ends when its acknowledge level was still up at the clk side then, whether or not the
  requester has since taken ``reg_ack`` and dropped its request. So a write whose ``reg_ack``
  is taken more than one clk cycle after ``rst_n`` falls, or later, is in effect after the
  reset, and one whose ``reg_ack`` was taken more than three clk cycles before ``rst_n`` fell
  is cleared by it. Between the two, either outcome can occur.
- ``tr_ready`` is 1 in the first cycle after the synchronised reset ends, and an event offered
  then is accepted.

``reg_rst_n`` alone:

- ``reg_ack`` is 0 from the pin falling. The bridge resets and the access in flight is
  abandoned: the requester gets no ``reg_ack`` for it. A request that had reached the clk side
  is performed there exactly once. The bridge takes no new request until the clk side's
  acknowledge is low, and then takes one offered in the first reg_clk cycle after its reset
  ends.
- The clk domain, its registers and the traffic are not affected.

Both resets together:

- Both resets act together when ``reg_rst_n`` is low for at least four reg_clk cycles while
  ``rst_n`` is low. With less overlap, a write whose acknowledge level was still up at the clk
  side when its reset began can be written again, as for ``rst_n`` alone.
- Every register returns to its reset value. The bridge's reset, seen in the clk domain
  through a synchroniser, cancels a pending replay, so no write is written again and the
  requester gets no ``reg_ack`` for an access in flight.

Scan
----

In shift mode ``scan_en`` is 1 and each ``scan_in[i]`` shifts through chain ``i`` to
``scan_out[i]``. Chains 0 to 14 hold the clk domain, balanced within one flop, and chain 15 the
reg_clk domain. Every scan flop is an SDFH cell whose only output, QN, inverts, so a chain of
odd length delivers its data inverted at ``scan_out``. In the RTL the scan outputs are 0. The
chains are stitched by location after global placement, and each synchroniser's first stage
sits at the head of its chain, followed by its second stage.
