Release run of 1.0
==================

The release run started from an empty build folder in a clean clone of commit 453a4ea at
eight threads (``make views NUM_THREADS=8``, 01:28:58 to 02:54:16). The flow inputs of
453a4ea are those of the release commit. Once that commit existed, the same clone
fast-forwarded to it without a local change and ran ``make release NUM_THREADS=8``, which
refused no change, found every stage up to date and ran the release checks on that build:
``signoff run signoff/l2pf.toml --release`` and every own check with the bad-input cases of the
hand-off checks. Release commit: 26639bc.

The views built in this clone from the empty folder equal the committed ``views/`` byte for
byte, and every stage report compared (tree, global route, second repair, routed slack) equals
that of the build of ``signoff-5.rst``, which ran in another clone: the flow rebuilds the same
database at eight threads.

::

    release: commit 26639bc3432c1b08f322ed8017b6dfc55a0c0b5e
    SIGNOFF PASS l2pf: 30 passed; not applicable: frozen, antenna, levels, faults
    release-checks: every check passed

With ``--release`` the ``record`` check ran and passed (19 of 19 figures within 2% of
``runs/signoff.csv``). The figures line of the run equals that of ``signoff-5.rst``: setup
+5.532 ps and hold +4.993 ps, 50,620 synthesized cells, 7,605.1 um2 of cells, 4.0382e+05 um of
wire, 167.34 mW, 31,834 timed endpoints and 18 exceptions covering 1,912 endpoints. The command
refuses ``--record`` with ``--release``, so ``runs/signoff.csv`` stays the one that
``signoff-5.rst`` wrote, whose figures this run repeats. Every figure of the README and of
``signoff-5.rst`` therefore holds for the release build.

Wall clock by stage
-------------------

From the stage stamps of the flow's run; the machine also ran the record run of
``signoff-5.rst``, trial-c's routing and sign-off run (at a lower priority) and a CI trial
during it.

============  ==========
stage         wall clock
============  ==========
lib           33 s
synth         1 min 19 s
floorplan     1 min 7 s
global_place  7 min 38 s
scan          3 s
place         6 min 17 s
cts           18 min 26 s
route         42 min 38 s
eco           2 min 33 s
finish        23 s
views         4 min 21 s
total         85 min 18 s
============  ==========

The release checks, as ``make release`` timed them (02:57:37 to 03:33):

==========================  =========
check                       wall clock
==========================  =========
release-run (signoff)       922 s
ir-bumps                    426 s
cell-report, four reports   9 s
check-floorplan-final       24 s
clock-report                153 s
clock-gate-report           97 s
scan-sim-final              72 s
reset-sim                   1 s
timing-model-check          52 s
timing-model-check-case     23 s
check-lef-case              28 s
==========================  =========

``make release`` itself timed each stage at 0 to 1 s, since the stages were up to date; the
table above gives their times from the run in the same clone.

CI
--

A dry run of ``.ci/run`` (``make test``) on a clean clone of bc9ef8c, whose flow inputs and
tests equal the release commit's, with an empty HOME passed in 22.7 minutes, beside the
release flow.
