Mutant 14: state bank 5 written at the falling edge
===================================================

Mutant 14 of the sign-off draw inverts ``clk`` at pin ``wclk`` of
``u_table.g_way[5].u_state_ram.u_regfile``, so state bank 5 is written at the falling edge inside T
instead of the edge that ends T. The record of the four survivors (``mutants-3.rst``) argued that no
output changes and left it with an undecided bounded proof. We looked for a bench run that fails on
it, and found instead that the signed-off runs already reach the one read it changes, and that the
read is never used.

How the mutant check runs the bench
-----------------------------------

The check writes every drawn mutant into one flattened netlist (``mutants/mutated.v``), each
behind ``+signoff_mutant=N``, builds the bench on it once with Verilator, and repeats the design's
runs for each mutant. We used that build (the command in ``mutants/bench0/build.log.cmd`` of the
signed-off run) with one change: a copy of the macro model, kept outside the repository, that
counts reads of a word written since the previous read edge and whether the word read differs
from the one before that write. We then ran the 12 signed-off runs with and without
``+signoff_mutant=14``.

A second build, also outside the repository, took the RTL with ``~clk`` on ``wclk`` of that one
bank and a monitor in the table that follows each such read into S.

Results
-------

================  ========================  ==========================  ==========  ======
run               design: bank 5 read and   mutant: bank 5 read of a    forwarded   result
                  write of one word on one  word written half a cycle   from U      (both)
                  edge                      before (new word returned)
================  ========================  ==========================  ==========  ======
``hazards``       22                        22 (22)                     22          PASS
``patterns``      39                        39 (39)                     39          PASS
the other 10      0                         0                           0           PASS
================  ========================  ==========================  ==========  ======

So the signed-off runs make bank 5 return the new word instead of the old one 61 times in the
mutant, and every run still passes. In each case the reader is the event two behind the writer: it
reads in M while the writer is in T, and in S it takes U's word through the forwarding
(``s_forward``, the written id equal to the id read), so the word from the bank is dropped.

Why no run can show it
----------------------

Address, data and enable of the write come from T-stage flops, ``u_state`` and
``confirm_threshold``, all of them registers on the rising edge of ``clk``, so they hold the same
values at the falling edge as just before the edge that ends T. The mutant writes the same word
half a cycle early. Only a read of that word on the edge that ends T can tell, and the bank is read
only for a hit or a migration, whose id then equals the writer's id in U, so S forwards. A drop or
an allocation in S selects a bank output without a read, and its state word reaches no slot (the
slot stage acts only on ``u_trained``). The runs above confirm this case by case. A bench sees only
the ports, so no run, at any length, fails on mutant 14.

The check's own proof cannot replace it either. Its log for 14 reads::

    Warning: The network is combinational.
    The network has no latches. Running CEC.
    SATISFIABLE    Time =     0.00 sec

The check cuts instances out of its proofs (``signoff help function``, mutants), and a
combinational miter that differs at once suggests that the macro's pins are compared like
outputs, where the write clock pin of bank 5 differs in every state. The analysis that sets aside changes seen only at a
RAM's pins covers idle pins, unused reads and inverted address bits, not a moved write edge.

Outcome
-------

Mutant 14 stays a survivor of the check, and no run was added to the design's run list, since the
runs that reach the changed read (``hazards`` and ``patterns``) are already in it. The reasoning
above together with the probe runs is not a proof.

``signoff run signoff/l2pf.toml --only lock,design,bench,coverage,mutants -j 4`` on the commit that
adds this record (folder ``build/signoff/mut14``)::

    PASS  bench        16 of 16 items passed, 84 s
    PASS  coverage     3 of 3 items passed, 87 s
    PASS  mutants      2 of 2 items passed, 336 s
        all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
        control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
        note: survivor 14 (all): rtl/l2pf_sram_64x64.v:12: u_slots.g_slot[0].u_slot.u_clock_gate.clk
        inverted at pin wclk of u_table.g_way[5].u_state_ram.u_regfile

with the same four survivors as before (14, 16, 95 and 104).

=======  ========  ========  =================================================================
draw     before    after     survivors
=======  ========  ========  =================================================================
all      28 of 30  28 of 30  14 (changed read always forwarded), 16 (``+test=counters`` only)
control  18 of 20  18 of 20  95, 104 (proved equivalent on one slot)
=======  ========  ========  =================================================================

Not done: a proof of 14 that reaches past the first write of bank 5, for example an induction over
the table with the forwarding as an invariant.
