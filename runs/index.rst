Runs
====

Each row is one run of the flow. WNS and TNS are setup at SS, hold is the
worst hold at FF, both from the flow's own extraction with the SRAMs' typical
views, so they are estimates until sign-off times the same layout.
Overflow counts global-route edges over the adjusted capacity. DRC counts
the router's own violations. Area is the core's.

==========================  ==========  =============  =========  ========  =========  ========  =====  ============
Run                         Commit      Stage          WNS        TNS       Hold       Overflow  DRC    Core area
==========================  ==========  =============  =========  ========  =========  ========  =====  ============
first placement, lane       f9568e7     placement      +45.1 ps   0         not run    not run   n/a    25,471 um2
first placement, top        f9568e7     placement      +63.7 ps   0         not run    not run   n/a    184,680 um2
routing trial, lane         4eaee5f     detail route   +36.8 ps   0         +6.3 ps    0         0      25,471 um2
routing trial, top          4eaee5f     global route   -303.8 ps  -68.3 ns  -36.6 ps   77        n/a    184,680 um2
kit update trial, lane      5a1f106     ECO route      +6.0 ps    0         +9.6 ps    0         0      25,471 um2
CI, lane                    4b2c737     detail route   +24.6 ps   0         +9.0 ps    0         0      25,471 um2
CI, top                     4b2c737     detail route   +19.5 ps   0         +15.4 ps   716       0      184,876 um2
CI, lane                    12191cb     detail route   +43.8 ps   0         +6.5 ps    0         0      25,471 um2
CI, top                     12191cb     detail route   +55.0 ps   0         +17.0 ps   289       0      184,891 um2
sign-off, lane              12191cb     sign-off PASS  +48.8 ps   0         +5.8 ps    0         0      25,471 um2
flow, lane (reserve)        4efd523     detail route   +88.8 ps   0         +17.3 ps   0         0      25,471 um2
kit update trial, lane      4efd523     ECO route      +65.5 ps   0         +17.2 ps   0         0      25,471 um2
kit update trial, top       4efd523     ECO route      +56.1 ps   0         +17.5 ps   0         0      184,876 um2
sign-off, lane              4efd523     sign-off PASS  +91.8 ps   0         +17.8 ps   0         0      25,471 um2
flow, top (reserve 30 ps)   db910f7     detail route   +34.5 ps   0         +13.7 ps   257       0      184,876 um2
sign-off, top               db910f7     sign-off FAIL  +34.4 ps   0         +14.3 ps   0         0      184,876 um2
CI, both levels             4b3955b     detail route   as above   0         as above   257       0      as above
CI, both levels             ff1ad15     detail route   as above   0         as above   257       0      as above
sign-off, lane              ebf5808     sign-off PASS  +91.8 ps   0         +17.8 ps   0         0      25,471 um2
sign-off, top               ebf5808     sign-off FAIL  +34.4 ps   0         +14.3 ps   0         0      184,876 um2
flow, top (new grid)        7d33360     detail route   +45.8 ps   0         +15.5 ps   277       0      184,876 um2
sign-off, top               7d33360     sign-off OPEN  +73.4 ps   0         +8.6 ps    0         0      184,876 um2
CI, both levels             7d33360     detail route   as above   0         as above   277       0      as above
CI, both levels             7b46fbe     detail route   as above   0         as above   277       0      as above
CI, both levels             ca2c58b     detail route   as above   0         as above   277       0      as above
flow, top (port ECO)        bccf7ef     ECO route      +45.8 ps   0         +18.4 ps   277       0      184,876 um2
sign-off, top               bccf7ef     sign-off OPEN  +73.4 ps   0         +17.8 ps   0         0      184,876 um2
kit update ECO, lane        d6691cd     ECO route      +65.5 ps   0         +17.2 ps   n/a       0      25,471 um2
kit update ECO, top         d6691cd     ECO route      +40.6 ps   0         +18.9 ps   n/a       0      184,876 um2
sign-off, lane, kit update  d6691cd     sign-off PASS  +69.5 ps   0         +16.7 ps   0         0      25,471 um2
sign-off, top, kit update   d6691cd     sign-off OPEN  +66.8 ps   0         +18.5 ps   0         0      184,876 um2
CI, both levels and ECOs    04d6a85     detail route   as above   0         as above   277       0      as above
kit update ECO, top         632a2bb     ECO route      +54.8 ps   0         +18.9 ps   n/a       0      184,876 um2
sign-off, top, kit update   632a2bb     sign-off OPEN  +66.8 ps   0         +18.5 ps   0         0      184,876 um2
CI, both levels and ECOs    632a2bb     detail route   as above   0         as above   277       0      as above
flow, lane (restitch)       0ccb502     detail route   +80.1 ps   0         +7.3 ps    0         0      25,471 um2
flow, top (restitch)        0ccb502     ECO route      +55.5 ps   0         +13.4 ps   991       0      184,876 um2
sign-off timing, lane       0ccb502     slack only     +85.0 ps   0         +9.0 ps    n/a       n/a    25,471 um2
sign-off timing, top        0ccb502     slack only     +66.0 ps   0         +13.0 ps   n/a       n/a    184,876 um2
CI, both levels and ECOs    0ccb502     detail route   as above   0         as above   991       0      as above
sign-off, lane              9a3f942     sign-off PASS  +85.0 ps   0         +9.0 ps    0         0      25,471 um2
sign-off, top               9a3f942     sign-off OPEN  +66.0 ps   0         +13.0 ps   0         0      184,876 um2
sign-off, lane, kit update  9a3f942     sign-off PASS  +55.0 ps   0         +10.6 ps   0         0      25,471 um2
sign-off, top, kit update   9a3f942     sign-off OPEN  +56.2 ps   0         +13.2 ps   0         0      184,876 um2
CI, both levels and ECOs    641a593     detail route   as above   0         as above   991       0      as above
CI, both levels and ECOs    9a3f942     detail route   as above   0         as above   991       0      as above
flow, top (SRAMs ahead)     7d0928d     ECO route      +54.5 ps   0         +13.0 ps   894       0      184,876 um2
flow, top (trunk)           07db044     ECO route      +58.0 ps   0         +13.0 ps   841       0      184,876 um2
flow, top (drive maps)      ffcb384     ECO route      +75.2 ps   0         +13.3 ps   21        0      184,876 um2
flow, top (ECO margin 18)   023ccbf     ECO route      +75.2 ps   0         +13.3 ps   21        0      184,876 um2
sign-off, lane              cee1623     sign-off PASS  +85.0 ps   0         +9.0 ps    0         0      25,471 um2
sign-off, top               cee1623     sign-off FAIL  +85.0 ps   0         +12.6 ps   0         0      184,876 um2
CI, both levels and ECOs    cee1623     detail route   +75.2 ps   0         +13.3 ps   21        0      as above
CI, both levels and ECOs    5f721d9     detail route   +51.4 ps   0         +13.4 ps   34        0      184,876 um2
sign-off, lane              5f721d9     sign-off PASS  +85.0 ps   0         +9.0 ps    0         0      25,471 um2
sign-off, top               5f721d9     sign-off OPEN  +61.1 ps   0         +12.9 ps   0         0      184,876 um2
sign-off, lane, kit update  5f721d9     sign-off PASS  +55.0 ps   0         +10.6 ps   0         0      25,471 um2
sign-off, top, kit update   5f721d9     sign-off FAIL  +57.1 ps   0         +13.3 ps   0         0      184,876 um2
flow, top (design rules)    trial       ECO route      +57.3 ps   0         +13.5 ps   30        0      184,876 um2
flow, top (flat outputs)    0120b21     ECO route      +54.7 ps   0         +13.5 ps   32        0      184,876 um2
kit update ECO, top         0120b21     ECO route      +48.8 ps   0         +13.7 ps   n/a       0      184,876 um2
CI, both levels and ECOs    dbf5c91     detail route   +54.7 ps   0         +13.5 ps   32        0      184,876 um2
sign-off, lane              dbf5c91     sign-off PASS  +85.0 ps   0         +9.0 ps    0         0      25,471 um2
sign-off, top               dbf5c91     sign-off OPEN  +60.6 ps   0         +13.0 ps   0         0      184,876 um2
sign-off, lane, kit update  dbf5c91     sign-off PASS  +55.0 ps   0         +10.6 ps   0         0      25,471 um2
sign-off, top, kit update   dbf5c91     sign-off OPEN  +55.1 ps   0         +13.4 ps   0         0      184,876 um2
flow, grade lane            86fb6dd     detail route   +31.6 ps   0         +8.5 ps    0         0      25,471 um2
flow, grade top             86fb6dd     detail route   +4.8 ps    0         +12.3 ps   18        0      184,876 um2
sign-off, grade lane        86fb6dd     sign-off PASS  +34.5 ps   0         +10.4 ps   0         0      25,471 um2
sign-off, grade top         86fb6dd     sign-off OPEN  +10.9 ps   0         +12.1 ps   0         0      184,876 um2
sign-off, lane              4f36e5e     sign-off PASS  +85.0 ps   0         +9.0 ps    0         0      25,471 um2
sign-off, top               4f36e5e     sign-off OPEN  +60.6 ps   0         +13.0 ps   0         0      184,876 um2
sign-off, lane, kit update  4f36e5e     sign-off PASS  +55.0 ps   0         +10.6 ps   0         0      25,471 um2
sign-off, top, kit update   4f36e5e     sign-off OPEN  +55.1 ps   0         +13.4 ps   0         0      184,876 um2
sign-off, grade lane        4f36e5e     sign-off PASS  +34.5 ps   0         +10.4 ps   0         0      25,471 um2
sign-off, grade top         4f36e5e     sign-off OPEN  +10.9 ps   0         +12.1 ps   0         0      184,876 um2
flow, lane (lvl_pending)    479430d     detail route   +78.9 ps   0         +8.9 ps    0         0      25,471 um2
flow, top (lvl_pending)     479430d     ECO route      +86.6 ps   0         +13.4 ps   17        0      184,876 um2
kit update ECO, lane        479430d     ECO route      +35.7 ps   0         +11.3 ps   n/a       0      25,471 um2
kit update ECO, top         479430d     ECO route      +77.4 ps   0         +13.5 ps   n/a       0      184,876 um2
flow, grade lane (ports)    479430d     ECO route      +27.9 ps   0         +10.7 ps   0         0      25,471 um2
flow, grade top (outputs)   479430d     ECO route      +20.1 ps   0         +13.5 ps   11        0      184,876 um2
CI, all three (flat FAIL)   e6f2408     detail route   as above   0         as above   as above  0      as above
CI, all three               479430d     detail route   as above   0         as above   as above  0      as above
sign-off, lane              479430d     sign-off PASS  +83.3 ps   0         +6.2 ps    0         0      25,471 um2
sign-off, top               479430d     sign-off OPEN  +96.3 ps   0         +12.8 ps   0         0      184,876 um2
sign-off, lane, kit update  479430d     sign-off PASS  +45.3 ps   0         +8.5 ps    0         0      25,471 um2
sign-off, top, kit update   479430d     sign-off OPEN  +81.2 ps   0         +13.3 ps   0         0      184,876 um2
sign-off, grade lane        479430d     sign-off PASS  +33.2 ps   0         +8.5 ps    0         0      25,471 um2
sign-off, grade top         479430d     sign-off OPEN  +20.8 ps   0         +12.4 ps   0         0      184,876 um2
==========================  ==========  =============  =========  ========  =========  ========  =====  ============

From commit 4efd523 on, repair keeps the setup reserve for the late kit
update. The CI run of 4b3955b routed both levels but failed its model test
on the CI's Python packages; that of ff1ad15 passed. Commit 7d33360 brings
the top's stronger grid; its CI run failed flat timing on a hold miss of
1.1 ps that signoff/pending lists from 7b46fbe on, whose CI run passed in
27 minutes. The CI run of 0d878b9 stopped at its first step, because NumPy
2.5.5 needs Python 3.12 and CI's ``python3`` is 3.11; ca2c58b pins NumPy
2.3.5 and passed in 27 minutes (1,598 s) with CI's own PATH. From bccf7ef on
the top's routed database passes through the port hold ECO, which ends the
flat hold miss. Sign-off rows give the worst hold over
every corner and mode. From 0ccb502 on the chains are restitched in
clock-tree order after the tree and hold is repaired to 14 ps at the top and
15 ps in the lane. Its two "sign-off timing" rows come from runs of the
``slack``, ``electrical`` and ``clocks`` checks alone. Release 1.0 (9a3f942)
builds the same layouts as 0ccb502, and its rows are the whole sign-off runs
of ``make signoff`` on a clean clone. Commits from 4efd523 to de27e1b build the same lane, and those from db910f7 to
ebf5808 the same top, apart from the GDS's dates before ebf5808.
The row marked "trial" ran the design-rule repairs of commit 0120b21
without its flat output timing, before that commit was made; the rows of
0120b21 ran its flow before its later comment-only changes, and built the
final layouts of release 1.2 (dbf5c91) byte for byte (``release-1.2.rst``).
The first placements ran on the tree committed as f9568e7 with the RTL of
that time; the routing and kit update trials used the stage scripts before
they were committed, as their records say. The CI rows come from a clean
clone of commit 4b2c737 or 12191cb run by ``.ci/run`` with an empty home
folder. The sign-off row is ``signoff run`` itself, on its own extraction.

Records
-------

* ``first-synthesis.rst``: cell counts, the choice of R = 4 and the chain counts.
* ``conv-product-stage.rst``: the convolution's product stage in carry-save form.
* ``route-trial.rst``: the first clock tree and routing of both levels.
* ``eco-trial.rst``: the late kit update tried on the routed lane.
* ``ci-4b2c737.rst``: both levels routed clean in CI.
* ``lane-signoff.rst``: the lane's whole sign-off runs, ending in SIGNOFF PASS.
* ``ci-12191cb.rst``: both levels routed in CI after the sign-off fixes.
* ``top-signoff.rst``: the top's whole sign-off runs.
* ``mutants.rst``: the mutant check and its survivors.
* ``rtl-freeze.rst``: the RTL freeze, the frozen RTL's synthesis and outline.
* ``ci-ff1ad15.rst``: the first CI run with coverage, flat timing in both modes
  and the setup reserve, and the one before it, which failed its model test.
* ``eco-ports.rst``: the ECO on the routed top that gives every input path
  30 ps of hold, and the flat hold miss that it ends.
* ``kit-eco.rst``: the late kit update as an ECO on both closed levels, and
  the whole sign-off of both updated levels.
* ``ci-04d6a85.rst``: the first CI run with both ECOs and the hand-off views,
  and the runs before it that failed.
* ``ci-632a2bb.rst``: the CI run with flat timing of the updated levels.
* ``hold-padding.rst``: the cause of the hold padding, the restitch in
  clock-tree order and the hold margins, with the added cells by kind.
* ``ci-0ccb502.rst``: the first CI run with the restitched layouts and the
  source checks beside the flow.
* ``ci-641a593.rst``: the CI run with the mutant proofs among its steps.
* ``release-1.0.rst``: release 1.0, the whole ``make signoff`` of commit
  9a3f942 on a clean clone.
* ``top-recovery.rst``: the top's hold padding by path group and cause, the
  clock trunk, the SRAMs' clocks, the drive maps' regions and the trials
  that decided them.
* ``ci-cee1623.rst``: the CI run of the first release 1.1 candidate.
* ``ci-5f721d9.rst``: the CI run of the release 1.1 commit.
* ``release-1.1.rst``: release 1.1, the whole ``make signoff`` of commit
  5f721d9 on a clean clone, and its first candidate cee1623, whose top failed
  the crossing check.
* ``ci-dbf5c91.rst``: the CI run of the release 1.2 commit.
* ``release-1.2.rst``: release 1.2, the cause of release 1.1's slew miss,
  the design-rule headroom before and after, the trials, and the whole
  ``make signoff`` of commit dbf5c91 on a clean clone.

* ``grade-1500.rst``: the 1.5 GHz grade, its trial by path group, the runs
  that decided its clock-pin repair and its repair on the global routes,
  and the whole sign-off of both its levels on the layouts of commit 86fb6dd.
* ``ci-86fb6dd.rst``: the CI run with the grade's flow as a third list.
* ``release-1.3.rst``: release 1.3, the 1.4 GHz block of release 1.2 and
  the 1.5 GHz grade from one commit, 4f36e5e: the grade's trial by path
  group, the runs that decided something, the whole ``make signoff`` on a
  clean clone, the final layouts against release 1.2's and the grade
  against release 1.2's updated kit.
* ``final-checks.rst``: the floorplan check and the scan shift on the final
  layouts of both kits and the grade, with each chain traced in the final
  database, the faults that they must catch, and their time in CI.
* ``ci-479430d.rst``: the CI run with the checks of the final layouts and
  the grade's ECO stages, and the failed run of e6f2408 before it.
* ``release-1.4.rst``: release 1.4, the commit acceptance after a ring
  reset that cut a commit and its test, the new layouts of both levels on
  both kits and of the grade with the ECO stages that they needed, the
  sign-off runs made on them and the project's checks of the final layouts.

``signoff.csv`` holds the figures that the sign-off command recorded in the
whole sign-off runs of release 1.4 (commit 479430d) on its new layouts, for
``rast_lane``, ``lorcha_rast``, ``rast_lane_kit``, ``lorcha_rast_kit``,
``rast_lane_1500`` and ``lorcha_rast_1500``. Before them it held those of
release 1.2 (commit dbf5c91) and of the grade's layouts of commit 86fb6dd,
which the release 1.3 run (commit 4f36e5e) recorded again unchanged. The
command writes that file and checks later runs against it, and its format
has no room for a commit, so the commit is named here.
