First whole sign-off run on a routed database
=============================================

``signoff run signoff/l2pf.toml -D build=build/flowx -j 8`` judged the routed and filled
database of ``route-1.rst`` (RTL of commit 7e5e2e8, tree of ``cts-1.rst``). The run shared the
machine with other flow runs, so its check times are long.

Results
-------

The run was stopped after 50 minutes, while the ``rtl`` check was still running, so it wrote no
``report.json``; the lines below are from its log. ``rtl``, ``goals``, ``record`` and the checks
after them have no result.

===========  ======  ==========================================================================
check        result  figures
===========  ======  ==========================================================================
lock         pass
size         pass    43,965 cells against 94,000 planned
design       pass
structure    pass
bench        pass    16 of 16
equiv        pass    the rebuilt gated branches, skew and scan hop buffers prove equal
coverage     pass
parasitics   pass
corners      pass
placement    pass
grid         pass
lvs          pass    7 of 7
exceptions   pass
constrained  pass
sdc          pass
power        pass
routing      pass    0 router violations, no open or short, no signal above M7
macros       pass
ir           pass    VDD 0.97% (6.76 mV), VSS 1.17% (8.22 mV) at TT, fed over the whole M9 pins
drc          pass    3 of 3
mutants      pass
gatesim      fail    8 of 24: the synthesized and the final netlist fail the same runs at the same
                     cycles (for example ``hazards`` at cycle 736)
electrical   fail    slew 0.339 ns against 0.32 at FF (61 pins), 0.321 ns at SS (10 pins)
slack        fail    setup func SS -32.4 ps, 494 of 15,639 endpoints, -6.06 ns in all; hold met
crossings    fail    ``reg_rst_n`` to ``ack_pulse_reg`` and ``u_bridge.request_level_reg`` unlisted;
                     the ``reset_reg`` entry matches no crossing
clocks       fail    clock-pin slew 81.8 ps at TT (at most 60) on ``f_address[40]_reg/CLK``,
                     14 of 7,204 pins; port registers within their window
===========  ======  ==========================================================================

The setup figure equals the flow's own extraction at the end of routing (-32.4 ps, -6.06 ns),
so the flow's reports can stand in for sign-off timing between runs.

Causes and fixes
----------------

* Setup and data slew: the routed wires of the table's M-stage logic (``u_table.m_addr`` into the
  state banks' ``ren_in`` and the stream set valid flops) read 20 ps worse than global route, and
  three nets of the same logic break the slew limit. A repair round on the extracted parasitics
  with an incremental reroute brought setup to +1.1 ps on the resizer's estimate but crashed in
  detailed routing (``route-1.rst``), so these misses stand.
* Clock slew: the register tree's clusters may span 80 um. The failing pins hang on
  ``clkbuf_leaf_8_clk_regs``, one BUFx8 driving 30 registers spread over 36 by 78 um. The cluster
  diameter (``clock_cluster_diameter``) is the setting to lower; that was not rerun.
* Crossings and gate simulation: the run started three minutes after the RTL, bench and cases
  changed (return links, two-set hold, slot replacement, ``reg_ack`` free of ``rst_n``), while
  the netlists judged come from the RTL of commit 7e5e2e8. Both netlists fail the same bench runs
  at the same cycles and prove equal to each other, so these misses belong to the stale netlists,
  not to the flow; they need a run on a rebuild of the current RTL.
