Release run of 1.1
==================

The release run started from an empty build folder in a clean clone of commit 7562c94 at eight
threads (``make views NUM_THREADS=8``, from 05:50:01). Its flow inputs up to the scan stage are
those of the release commit. We stopped it in the place stage at 06:07 to free the machine for
the leaf-split trials of ``closure-2.rst``. At 07:20 the same clone fast-forwarded to 87b5068,
whose flow inputs are those of the release commit, and ``make views NUM_THREADS=8`` went on from
the place stage, which had not finished, to the views at 08:39:27. Once the release commit
existed, the clone fast-forwarded to it without a local change and ran ``make release
NUM_THREADS=8``. That target refused no change, found every stage up to date and ran the release
checks on that build: ``signoff run signoff/l2pf.toml --release`` and every own check with the
bad-input cases of the hand-off checks. Release commit: 349bdac.

Every stage of this build ran in this clone, and every one from the place stage on ran from the
inputs of the release commit. The views equal the committed ``views/`` byte for byte. The stage
reports compared (placement, tree, the leaf splits, scan-hop buffers, global route, second
repair, routed slack) equal those of trial-f, the build of ``signoff-6.rst``, which ran in
other clones. So the flow rebuilds the same database at eight threads.

::

    release: commit 349bdacdcc49f0c410da5a19e53e919da00bc5a5
    SIGNOFF PASS l2pf: 30 passed; not applicable: frozen, antenna, levels, faults
    release-checks: every check passed

With ``--release`` the ``record`` check ran and passed (19 of 19 figures within 2% of
``runs/signoff.csv``). The figures line of the run equals that of ``signoff-6.rst``: setup
+8.083 ps and hold +4.479 ps, 53,352 synthesized cells, 7,685.6 um2 of cells, 4.1574e+05 um of
wire, 168.66 mW, 32,170 timed endpoints and 18 exceptions covering 1,912 endpoints. The command
refuses ``--record`` with ``--release``, so ``runs/signoff.csv`` stays the one that
``signoff-6.rst`` wrote, whose figures this run repeats. Every figure of the README and of
``signoff-6.rst`` therefore holds for the release build. The bad-input case of the timing-model
check failed as it must with both shifts, the second at -24.4 ps from the flat netlist without
derates.

Wall clock by stage
-------------------

From the stage logs of the flow's run. The machine ran trial-f's sign-off run, a CI dry run and
the document builds beside it.

============  ==========
stage         wall clock
============  ==========
lib           34 s
synth         1 min 6 s
floorplan     1 min 7 s
global_place  8 min 14 s
scan          11 s
place         6 min 17 s
cts           14 min 46 s
route         49 min 42 s
eco           2 min 51 s
finish        26 s
views         5 min 8 s
total         90 min 22 s
============  ==========

The release checks, as ``make release`` timed them (08:39:55 to 09:15):

==========================  =========
check                       wall clock
==========================  =========
release-run (signoff)       969 s
ir-bumps                    508 s
cell-report, four reports   11 s
check-floorplan-final       27 s
clock-report                185 s
clock-gate-report           87 s
scan-sim-final              85 s
reset-sim                   1 s
timing-model-check          107 s
timing-model-check-case     116 s
check-lef-case              27 s
==========================  =========

``make release`` itself timed each stage at 0 s, since the stages were up to date; the table
above gives their times from the run in the same clone.

CI
--

A dry run of ``.ci/run`` (``make test``) on a clean clone of the release commit with an empty
HOME passed in 27 minutes (08:24 to 08:51), beside the release flow. The dry run of f79e4db
before it failed in the floorplan check of the global placement (``closure-2.rst``).
