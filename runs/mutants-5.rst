Mutants 95 and 103 on the precomputed gate enables
==================================================

The slot gate now opens for the slot that an allocation would take if no slot held the stream
(``candidate``), and no longer for ``anchor``. The referenced bit runs on the free clock
(``enable-1.rst``, RTL of 291bee1 and ec3a95f). The one-slot proofs of survivors 95 and 104 in
``mutants-3.rst`` were made on the slot of 802d0e4. We ran the mutant check on the current RTL and
made the proofs again on the slot as it stands.

Mutant check
------------

``signoff run signoff/l2pf.toml --only lock,design,bench,coverage,mutants --out
build/signoff/mut5 -j 4`` on ec3a95f::

    PASS  bench        16 of 16 items passed, 62 s
    PASS  coverage     3 of 3 items passed, 63 s
    PASS  mutants      2 of 2 items passed, 256 s
        note: survivor 14 (all): rtl/l2pf_sram_64x64.v:12: u_slots.g_slot[0].u_slot.u_clock_gate.clk
        inverted at pin wclk of u_table.g_way[5].u_state_ram.u_regfile
        note: survivor 16 (all): rtl/l2pf_counter.v:11: u_regs.g_counter[1].u_counter.value[24] stuck
        at 0 (Yosys's $dff, pin Q, bit 24 of 32)
        note: survivor 95 (control): rtl/l2pf_slot.v:94: u_slots.g_slot[2].u_slot.valid stuck at 1 in
        'victim_check & valid', in the logic of u_slots.g_slot[2].u_slot.victim_hit
        note: survivor 103 (control): rtl/l2pf_slot.v:95: u_slots.g_slot[1].u_slot.valid stuck at 1 in
        'migrate_check & valid', in the logic of u_slots.g_slot[1].u_slot.old_hit

The report gives 28 of 30 for the whole draw and 18 of 20 for the control draw (0 others proved
equivalent). The survivors are those of ``enable-1.rst``. Mutations 95 and 103 are the ones of
``mutants-3.rst`` (there on lines 90 and 91, and 103 numbered 104). The lines moved down by four
with the new ports and ``id_hit``.

What the new enable changes
---------------------------

Both mutations act only while the slot's ``valid`` is 0. In 95 the victim match of such a slot
opens its gate. In 103 the old-id match opens the gate, loads ``id`` and steps ``rel``. ``kept``,
``holds``, ``free`` and ``eligible`` all include ``valid``, and the allocation that takes the slot
loads every field, so no output sees either change.

An allocation now opens the gate only through ``candidate`` or the slot's own victim match. In the
environment of ``mutants-3.rst``, with ``candidate`` free, the slot can be given an allocation
while its gate stays shut. The mutant's extra opening then takes the stream and the slot does not,
and both proofs fail in two steps (table below). ``l2pf_slots`` never gives such an allocation.
When a slot is not valid, the lowest free slot is either the lowest slot that is not valid, which
is the candidate, or a lower slot freed by its victim match. When every slot is valid, a free slot
can only be one freed by its victim match, and with none free the choice is the lowest
unreferenced slot, which is again the candidate. We added this as an assumption of the one-slot
proof and checked every assumption on ``l2pf_slots`` itself.

Assumptions
-----------

The miter holds one ``l2pf_slot`` and a copy with the mutation, with the same inputs. Every flop
starts at 0, and the outputs ``valid``, ``holds``, ``free``, ``eligible``, ``referenced``,
``next_address`` and ``hint`` are compared at every step. ``clk`` toggles at every step and the
other inputs change only at its rising edge, since ``l2pf_slots`` takes them from registers on
``clk``. The assumptions below are made on the outputs of the unmutated slot in the same step.

* ``train_confirmed`` and ``train_unconfirmed`` are never both 1.
* ``grant`` is 1 only while the slot is eligible.
* ``allocate`` comes only with ``train_confirmed``, to a slot that does not hold the stream and is
  free or unreferenced.
* ``allocate`` comes only with ``candidate``, or to a slot that is valid and free, which is a slot
  freed by its victim match. This one is new.
* ``candidate`` is 1 only for a slot that is not valid or not referenced. This one is new.
* ``clear_referenced`` comes only with ``train_confirmed``, while the slot is not free, is
  referenced and does not hold the stream.

The first three and the last were in ``mutants-3.rst``. The same six relations were written as
assertions for each of the 18 slots of ``l2pf_slots`` (108 in all), with the same input timing and
nothing else assumed.

Results
-------

The runs used SBY 0.68 and Yosys 0.69 as installed, ``yosys-abc`` for the engine, ``clk2fflogic``
for the gate's latch and the two clock edges, and the project's model of the clock gate cell
(``tb/models/ICGx1_ASAP7_75t_L.v``). One step is half a ``clk`` cycle. Times are the wall time that
sby reports for the task.

====================================================  =======  ================================  ======
miter and environment                                 engine   result                            time
====================================================  =======  ================================  ======
``l2pf_slot`` against mutant 95                       abc pdr  PASS                              16 s
``l2pf_slot`` against mutant 103                      abc pdr  PASS                              17 s
mutant 95, ``candidate`` free                         abc pdr  PASS                              25 s
mutant 103, ``candidate`` free                        abc pdr  PASS                              18 s
mutant 95, environment of ``mutants-3.rst``           abc pdr  FAIL, ``valid`` differs, 2 steps  2 s
mutant 103, environment of ``mutants-3.rst``          abc pdr  FAIL, ``valid`` differs, 2 steps  2 s
harness: ``kept`` with ``valid`` at 1                 abc pdr  FAIL, ``free`` differs, 1 step    2 s
harness: candidate term out of the gate enable        abc pdr  FAIL, ``valid`` differs, 2 steps  2 s
``l2pf_slots``: the six relations                     abc pdr  PASS                              8 s
``l2pf_slots``: allocation only with ``candidate``    abc pdr  FAIL, 2 steps                     9 s
``l2pf_slots`` against mutant 95, input timing only   abc pdr  undecided, stopped in frame 11    30 min
``l2pf_slots`` against mutant 103, input timing only  abc pdr  undecided, stopped in frame 13    30 min
====================================================  =======  ================================  ======

The two harness lines change the slot in a way that does reach an output, the first in the same
step and the second only through the clock gate, and both fail. In the second the term
``train_confirmed & candidate`` is taken out of the gate enable. The line for ``l2pf_slots`` with
the victim term left out of the allocation relation shows that this check fails when a relation
does not hold. All the ``l2pf_slots`` lines use 18 slots.

So 95 and 103 are proved equivalent for one slot under the six assumptions, and ``candidate``
can even be left free. The assumptions hold in ``l2pf_slots`` for inputs that change only at a
rising ``clk`` edge. This also proves the statement of ``enable-1.rst`` that the slot an
allocation takes is always the candidate or a slot freed by its victim match. None of the four
constrained inputs (``grant``, ``allocate``, ``candidate`` and ``clear_referenced``) reaches a slot
output in the same step, so the one-slot result carries over to the 18 slots step by step. That
last argument is reasoning and not a run. The two 18-slot miters without the assumptions were
stopped at the cap of 30 minutes, as they were after 40 minutes in ``mutants-3.rst``, so they
decide nothing.

Harness
-------

The files sit in the build folder of the working tree (``build/formal2``, and ``build/formal``
with the same files for the two 18-slot runs), beside the copies of the RTL that sby makes.
The mutants and the checked copy of ``l2pf_slots`` are made from the RTL::

    sed -e "s/^module l2pf_slot (/module l2pf_slot_m95 (/" -e "s/victim_check & valid &/victim_check \& 1'b1 \&/" ../../rtl/l2pf_slot.v > l2pf_slot_m95.v
    sed -e "s/^module l2pf_slot (/module l2pf_slot_m103 (/" -e "s/migrate_check & valid &/migrate_check \& 1'b1 \&/" ../../rtl/l2pf_slot.v > l2pf_slot_m103.v
    sed -e "s/^module l2pf_slot (/module l2pf_slot_mkept (/" -e "s/kept = valid &/kept = 1'b1 \&/" ../../rtl/l2pf_slot.v > l2pf_slot_mkept.v
    sed -e "s/^module l2pf_slot (/module l2pf_slot_mgate (/" -e "s/ | (train_confirmed & candidate);/;/" ../../rtl/l2pf_slot.v > l2pf_slot_mgate.v
    { sed '$d' ../../rtl/l2pf_slots.v | sed 's/^module l2pf_slots #(/module l2pf_slots_checked #(/'; cat slots_assertions.vh; echo endmodule; } > l2pf_slots_checked.v

``miter.sv``::

    module miter (
      input clk, reset, test_enable, clear, victim_check, migrate_check, migrate_up,
      input train_confirmed, train_unconfirmed, keep_allowed, allocate, candidate, clear_referenced,
      input anchor_stop, u_dir, hint_value, grant, issue_en, cross_region,
      input [8:0] victim_id, old_id, u_id, input [45:0] anchor_address, input [2:0] anchor_rel,
      input [1:0] anchor_phase, anchor_count, u_n0, u_n1, input [7:0] anchor_stride, u_s0, u_t0, u_s1, u_t1,
      input [3:0] prefetch_distance
    );
      wire g_valid, g_holds, g_free, g_eligible, g_referenced, g_hint;
      wire m_valid, m_holds, m_free, m_eligible, m_referenced, m_hint;
      wire [45:0] g_next, m_next;

      // SLOT AND MUTANT
      l2pf_slot gold (.*, .valid(g_valid), .holds(g_holds), .free(g_free), .eligible(g_eligible),
        .referenced(g_referenced), .next_address(g_next), .hint(g_hint));
      `MUTANT mutant (.*, .valid(m_valid), .holds(m_holds), .free(m_free), .eligible(m_eligible),
        .referenced(m_referenced), .next_address(m_next), .hint(m_hint));

      // INPUT TIMING
      reg init_done = 1'b0;
      reg clk_last;
      reg [255:0] inputs_last;
      wire [255:0] inputs_now = {reset, test_enable, clear, victim_check, migrate_check, migrate_up,
        train_confirmed, train_unconfirmed, keep_allowed, allocate, candidate, clear_referenced,
        anchor_stop, u_dir, hint_value, grant, issue_en, cross_region, victim_id, old_id, u_id,
        anchor_address, anchor_rel, anchor_phase, anchor_count, u_n0, u_n1, anchor_stride, u_s0, u_t0,
        u_s1, u_t1, prefetch_distance};
      always @($global_clock) begin
        init_done <= 1'b1;
        clk_last <= clk;
        inputs_last <= inputs_now;
      end
      always @(*) begin
        if (init_done) begin
          assume (clk != clk_last);
          if (!(clk && !clk_last)) assume (inputs_now == inputs_last);
        end
      end

      // ENVIRONMENT IN L2PF_SLOTS
      always @(*) begin
        assume (!(train_confirmed && train_unconfirmed));
        assume (!grant || g_eligible);
        assume (!allocate || (train_confirmed && !g_holds && (g_free || !g_referenced)));
    `ifndef FREE_ALLOCATE
        assume (!allocate || candidate || (g_valid && g_free));
    `endif
    `ifndef FREE_CANDIDATE
        assume (!candidate || !g_valid || !g_referenced);
    `endif
        assume (!clear_referenced || (train_confirmed && !g_holds && !g_free && g_referenced));
      end

      // OUTPUTS EVERY STEP
      always @(*) begin
        assert (g_valid == m_valid);
        assert (g_holds == m_holds);
        assert (g_free == m_free);
        assert (g_eligible == m_eligible);
        assert (g_referenced == m_referenced);
        assert (g_next == m_next);
        assert (g_hint == m_hint);
      end
    endmodule

``slot.sby``, run as ``sby -f slot.sby TASK``::

    [tasks]
    m95
    m103
    m95_candidate: m95 candidate
    m103_candidate: m103 candidate
    m95_allocate: m95 candidate allocate
    m103_allocate: m103 candidate allocate
    kept
    gate

    [options]
    mode prove

    [engines]
    abc pdr

    [script]
    read_verilog -sv l2pf_pattern_step.v l2pf_clock_gate.v ICGx1_ASAP7_75t_L.v l2pf_slot.v
    read_verilog -sv l2pf_slot_m95.v l2pf_slot_m103.v l2pf_slot_mkept.v l2pf_slot_mgate.v
    candidate: verilog_defines -DFREE_CANDIDATE
    allocate: verilog_defines -DFREE_ALLOCATE
    m95: read_verilog -sv -formal -DMUTANT=l2pf_slot_m95 miter.sv
    m103: read_verilog -sv -formal -DMUTANT=l2pf_slot_m103 miter.sv
    kept: read_verilog -sv -formal -DMUTANT=l2pf_slot_mkept miter.sv
    gate: read_verilog -sv -formal -DMUTANT=l2pf_slot_mgate miter.sv
    prep -top miter
    clk2fflogic
    setundef -zero -init
    opt_clean

    [files]
    ../../rtl/l2pf_pattern_step.v
    ../../rtl/l2pf_clock_gate.v
    ../../tb/models/ICGx1_ASAP7_75t_L.v
    ../../rtl/l2pf_slot.v
    l2pf_slot_m95.v
    l2pf_slot_m103.v
    l2pf_slot_mkept.v
    l2pf_slot_mgate.v
    miter.sv

``slots_assertions.vh``, placed before ``endmodule`` of the copy of ``l2pf_slots``::

      // ENVIRONMENT OF THE ONE-SLOT MITER
      genvar check;
      generate
        for (check = 0; check < NUM_SLOTS; check = check + 1) begin : g_check
          always @(*) begin
            assert (!(train_confirmed && train_unconfirmed));
            assert (!grant[check] || eligible[check]);
            assert (!allocate[check] || (train_confirmed && !holds[check] && (free[check] || !referenced[check])));
    `ifdef WITHOUT_VICTIM
            assert (!allocate[check] || candidate[check]);
    `else
            assert (!allocate[check] || candidate[check] || (live[check] && free[check]));
    `endif
            assert (!candidate[check] || !live[check] || !referenced[check]);
            assert (!clear_referenced || (train_confirmed && !holds[check] && !free[check] && referenced[check]));
          end
        end
      endgenerate

The top for this check (``slots_top.sv``) holds ``l2pf_slots_checked`` with ``NUM_SLOTS`` at 18
and the input timing block of ``miter.sv`` over the ports of ``l2pf_slots``. Its sby script reads
``l2pf_pattern_step.v``, ``l2pf_clock_gate.v``, the cell model, ``l2pf_slot.v`` and
``l2pf_arbiter.v``, then ``read_verilog -formal l2pf_slots_checked.v slots_top.sv`` (with
``verilog_defines -DWITHOUT_VICTIM`` first for the failing case), and ends like ``slot.sby``. The
18-slot miters are the ones of ``mutants-3.rst`` on the current RTL. Each mutant copy of
``l2pf_slots`` instantiates the mutated slot at slot 2 (95) or slot 1 (103) in a generate branch,
and ``f_valid``, ``f_address`` and ``f_hint`` are compared at every step.

Not done
--------

* A proof of 95 and 103 over ``l2pf_slots`` with no assumption but the input timing. Both runs
  are undecided at 30 minutes, and the engine's frame count at the stop is no bound, since some
  of its outputs had timed out in the last frames.
* The input timing is assumed in every run above, also for ``scan_en`` and ``flush_clear``. It was
  not checked against ``l2pf_table`` and the register block.
* The argument from one slot to 18 slots was not run as a proof.
* Mutants 14 and 16 were not worked on. They stand as in ``mutants-4.rst`` and ``mutants-3.rst``.
* No flow stage was run. The mutant check figures are from the RTL only.
