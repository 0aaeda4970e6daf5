Setup at SS on the tag read set, without the ECO
================================================

The routed and extracted database of the signed-off run (``route-3.rst``) missed setup at SS by
-4.14 ps (TNS -15.29 ps) before the ECO. We read its worst 20 endpoints on ``5_route.odb`` with
the SS and FF libraries and ``5_route.spef``, loaded as ``flow/eco.tcl`` loads them.

Cause
-----

Eight of the worst 20 endpoints are read-address pins of the tag banks in C1 and C2, and all of
them start at ``u_addr[9]``, the U write register. The path is the tag bypass of the event in U
(its set against the set in M), then the hit of the lookup, the hold that follows from it, and
the read-set mux ``hold ? m_addr[11:6] : head_set`` with its fan-out to the 12 banks. Worst path,
``u_addr[9]`` to ``raddr_in[1]`` of tag bank 5, slack -4.14 ps:

=================================================  =========  ======================================
section                                            time ps    stages, wire
=================================================  =========  ======================================
clock-to-output of ``u_addr[9]``                   76.9       launched at 317.5 ps
three hold buffers (``hold15412``, ``15293``,      85.9       fan-out 1 each; placed for the slot
``15413``)                                                    id at FF (slack there +19.2 ps)
set compare with M (INV, AO22, OR4, NOR2)          136.0      28 and 47 um
bypass, way match and hit (12 cells)               376.2      channel 1 (x 68) to channel 2
                                                              (x 97) and back, 31, 34, 47 um
hold (OR3 and buffer)                              70.0       29 um back to channel 1
read-set mux and fan-out (BUFx2 fan-out 8,         272.4      28, 15, 40, 31 and 61 um down to
NAND2, OA21, BUFx5, BUFx24)                                   y 43 from the mux at y 134
total data arrival                                 1334.9     26 stages, 419 um of wire
=================================================  =========  ======================================

The bank's clock arrives at 226.8 ps (early, with 13.0 ps of pessimism removed), 78 ps ahead of
the launching register, because the clock tree hangs the macros a buffer ahead of the flops so
that their reads start early. The setup time is 50 ps and the uncertainty 35 ps.

The read-set muxes and the hold gate sit at the top of channel 1 (x 67 to 70, y 130 to 143),
beside ``m_addr[11:6]`` (y 131 to 148). The hit logic runs into channel 2 (x 97), where it also
feeds the state banks' read enables. Each mux output reaches its 12 banks through one or two
BUFx6f to BUFx24, down to y 13 at the bottom of C1 and C2 and across to the link banks of C3
and C4. The head register is not on the critical side: ``head_addr[6]`` and ``[7]`` sit in the
west band (x 8) and ``[8]`` to ``[11]`` above the columns (y 172 to 179), and its worst path
to the same pins has +627 ps. Hold at the read-address pins is +96.2 ps (SS) and +25.7 ps (FF)
with no hold buffer in front of them, since the banks are clocked early.

The other start points into the same pins were better: ``m_addr`` through the 64-way select of
the stream valid bits at +13.5 ps, and the tag banks through the 34-bit compare at +49.7 ps.
Endpoints 9 to 20 of the 20 were the link flops and PLRU bits written in T, from
``g_link[0].u_link_ram.write_address[0]`` and ``far_set[0]`` (+1.09 to +3.57 ps), and two stream
PLRU bits from ``u_addr[9]`` (+2.91 and +3.00 ps).

What takes the time is thus the register-to-register work in front of the hit: the bypass
compares against S, T and U and the set select of the valid bits, all of which wait for registers
that were loaded one cycle earlier, plus the hold buffers that the slot stage puts on ``u_addr``.

Fix
---

The set and region compares of M against S, T and U and the valid bits of M's set are registered
one cycle early for the event that enters M: from the intake head, or on a hold from the event in
M itself (S then empties and T and U take the old S and T results). The valid bits take this
cycle's allocation or migration of the head's set into account. The hit then starts from flops
and the tag banks only. The interface and the latency are unchanged (commit 615605c).

The RTL change adds 35 um2 of synthesized cells, and the outline computed from it would grow the
die to 26,230 um2 against the limits' 26,200 um2. The floorplan now keeps the outline frozen at
RTL freeze, 124.308 x 198.990 um (commit 73e79a2), and prints the computed one beside it.

Checks of the RTL
-----------------

``signoff run signoff/l2pf.toml --only lock,design,bench,coverage,mutants --out
build/signoff/setup_rtl -j 4``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 33 s
    PASS  bench        16 of 16 items passed, 94 s
    PASS  coverage     3 of 3 items passed, 97 s
    PASS  mutants      2 of 2 items passed, 304 s

Bench 1000 events per 1000 cycles and 8 cycles from training to request. Mutants 28 of 30 and
18 of 20, the same four survivors as before (14, 16, 95, 104). Lines 99.4%, branches 99.3%.
``make reset-sim``: 11 passed, 0 failed.

Layout
------

``make route BUILD=build/setup_rtl NUM_THREADS=4`` from synthesis, on a shared machine (load 10
to 33), from 17:03 to 18:59. The tag read address is closed. The miss moved to the link flops
written in T, which had +1.1 to +3.6 ps on the signed-off run and now fail.

=========================  =======================  =======================
figure                     signed-off run           this run
=========================  =======================  =======================
synthesized cells          50,620                   51,238
detailed placement         -16.83 ps, TNS -2.55 ns  -6.15 ps, TNS -0.14 ns
after the clock tree       +3.01 ps                 +6.92 ps
global route               -46.45 ps, TNS -13.17 ns -35.97 ps, TNS -13.85 ns
after the repair           -3.01 ps, TNS -5.83 ps   -9.44 ps, TNS -253.91 ps
routed, extracted setup    -4.14 ps, TNS -15.29 ps  -30.19 ps, TNS -813.91 ps
tag read address, setup    -4.14 ps                 +60.9 ps
tag read address, hold     +96.2 (SS), +25.7 (FF)   +142.9 (SS), +48.1 (FF)
hold SS, FF                +12.06, +2.26 ps         +6.00, -0.33 ps
routed instances, SLVT     57,645, 7.3% (final)     57,819, 8.9% (5_route)
detailed route             0 violations             0 violations
=========================  =======================  =======================

All slacks are at SS before the ECO unless marked. The tag read address at global route read
+37.1 ps on a fresh global route of ``5_1_global_route.odb`` (not the flow's own route, which is
not kept). The worst routed path now::

    u_table.t_region_minus[2]_reg/QN   378.4 (launched at 285.6)
    place10492/Y (BUFx10, fan-out 42)   520.1
    place10487/Y (BUFx3, fan-out 25)    643.8
    ...                                 (32 stages of link update)
    u_table.g_link_set[31].way[2]_reg/D 1398.5, captured at 239.7, slack -30.2 ps

Its capture clock is 46 ps ahead of its launch. The misses group as 155 link-flop endpoints
(valid 24, way 95, dir 15, PLRU 21) and one filter address (-0.81 ps). The hold miss at FF
(-0.33 ps) is ``u_intake.entry[2][41]`` to a slot's ``next_address[28]``.

Not done
--------

- The link update in T is the next cause. Its paths start at ``t_region_minus``,
  ``t_link_up`` and the link write set and fan out through a 64-way set decode (fan-out 42
  and 25) to the 256 link entries' flops. It was already the second family of the signed-off
  run and needs its own fix (a registered set decode, or its logic kept beside the link flops).
  We have not separated how much of its loss of about 33 ps comes from the RTL change and how
  much from the new placement and tree, whose useful skew now clocks these flops early.
- One route only: the run was not repeated, and the placement options (head and read-set drivers
  between the columns) were not tried.
- The ECO stage on this database chose 36 LVT to SLVT swaps (against 8 on the signed-off run)
  and read +6.33 ps at SS in its own session. ``flow/eco_apply.tcl`` then stopped, as it must, on
  the hold miss that the route had left::

      Error: eco_apply.tcl, 107 eco: hold at the fast corner is -0.3 ps after the swaps

  So ``make finish`` did not run, and the timing group of sign-off (``--only timing --out
  build/signoff/setup_trial``) failed at once for want of ``6_final.odb``. The port budgets are
  not checked on this run.
- The synthesis of this run first wrote over ``build/l2pf/1_synth.v`` (``flow/synth.tcl`` writes
  there unless ``L2PF_SYNTH_DIR`` is set, whatever ``BUILD`` says), so that build folder's
  netlist no longer matches its routed database.

Outcome
-------

The change was merged with the slot and filter enable changes, the restitched scan chains and
the new grid, and a clean clone of that commit was run at 12 threads. After the tree and its
repair it read -35.3 ps at SS with 1,109 failing endpoints, again on the link flops (worst
``g_link_set[11].plru[1]``), where the enable changes alone had read +10.4 ps at the same stage
(``enable-1.rst``). We stopped that run and reverted the RTL change (commit 59e416d), so the
tag read address is again left to the ECO. A fix of the link update has to come first, for
example its set read made in S with a bypass from the write in T, and then the early compares
can be tried again.
