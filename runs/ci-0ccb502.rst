CI run of commit 0ccb502
========================

``.ci/run`` ran on a clean clone of commit 0ccb502 with an empty home folder,
8 threads for the flow and CI's own PATH, and passed in 23.5 minutes (1,401 s
for ``make ci``). It is the first CI run with the scan chains restitched in
clock-tree order and the new hold margins, and the first in which the source
checks run beside the flow, on six cores of their own. The flow's steps took
17 minutes and the source checks 23, most of it the mutant check.

.. code-block:: text

   flow (step, result, seconds)          source checks
   cts-rast_lane pass 65 s               bench pass 78 s
   route-rast_lane pass 38 s             coverage pass 121 s
   cts-lorcha_rast pass 52 s             mutants pass 1200 s
   route-lorcha_rast pass 67 s           model-test pass 1 s
   eco-lorcha_rast pass 28 s
   flat pass 47 s
   signoff-early pass 158 s
   kit-eco pass 377 s
   ci: 1401 s in all, exit 0

   flat.setup_ss_func                                 22.0  pass
   flat.hold_ff_func                                  11.4  pass
   flat.setup_ss_shift                               508.5  pass
   flat.hold_ff_shift                                 11.4  pass

Every other step passed. A partial sign-off of the top (``slack``,
``electrical`` and ``clocks``) ran at the same time and slowed the kit
update's step. The clone built byte for byte the final DEF and GDS of both
closed levels and the final DEF of both updated levels that the working
build holds.
