CI run of commit 5f721d9
========================

``.ci/run`` ran on a clean clone of commit 5f721d9, the commit of release
1.1, with an empty home folder, CI's own PATH and 8 threads for the flow, and
passed in 23.6 minutes (1,408 s for ``make ci``). It ran at low priority
beside the release run's whole sign-off of the top, so its step times are
longer than alone.

.. code-block:: text

   flow (step, result, seconds)          source checks
   cts-lorcha_rast pass 40 s             bench pass 85 s
   route-lorcha_rast pass 61 s           coverage pass 130 s
   eco-lorcha_rast pass 39 s             mutants pass 1192 s
   flat pass 52 s                        model-test pass 1 s
   formal pass 192 s
   signoff-early pass 239 s
   handoff pass 47 s
   kit-eco pass 289 s
   ci: 1408 s in all, exit 0

   flat.setup_ss_func                                 51.4  pass
   flat.hold_ff_func                                  11.4  pass
   flat_kit.setup_ss_func                             44.5  pass
   flat_kit.hold_ff_func                              11.6  pass

Every step passed. The clone built byte for byte the final DEF of both
levels that the release run built, and the lane's is release 1.0's.
