Mutants after the return-link and bridge changes
================================================

``signoff run signoff/l2pf.toml --only lock,design,bench,coverage,mutants -j 6`` on commit
802d0e4 (RTL with return links, slot replacement and the new ``reg_ack`` gating)::

    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
        all: 93.333 % (at least 85), 28 of 30 caught
        control: 85 % (at least 70), 17 of 20 caught
        survivor 108 (control): rtl/l2pf_reg_bridge.v:120: u_bridge.perform inverted as the
        condition of 'if (perform) begin', in the logic of u_bridge.read_hold

Survivor 108 loads the read data hold in every cycle but the one that performs the access, so
a read returns the register as it is when the bridge captures it. No register read of the
bench saw a register that moved between the two moments. The ``registers`` run now reads
EVENTS six times while an event is accepted in every cycle and checks each value against the
window that the interface notes allow (from the request's rise to two clk edges after the
bridge takes it). On a copy with the mutation made by hand the run fails::

    BENCH FAIL t=14358.300 ns moving EVENTS: read 78, expected 49 to 57 (reg_req in cycle 12167,
    taken in cycle 12171)

and on the real RTL it passes. ``signoff run --only mutants -j 4`` then gave 28 of 30 and 18 of
20, with 108 caught by ``registers``.

Survivors left and why:

* 14: the write clock of one state macro inverted moves the write half a cycle earlier. The
  only read that could see the new word is replaced by forwarding from U (mutants-1).
* 16: bit 24 of the ALLOCS counter stuck at 0 needs 2^24 allocations, beyond the bench's time.
* 95 and 104: a free slot's victim or old-id match forced on. A free slot is reloaded whole by
  its next anchor, so by our reasoning no output changes; no proof was run.
