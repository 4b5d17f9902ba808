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
==========================  ==========  =============  =========  ========  =========  ========  =====  ============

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
* ``top-signoff.rst``: the top's first whole sign-off run, as far as it had gone.
* ``mutants.rst``: the mutant check and its survivors.
