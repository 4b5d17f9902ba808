CI run of commit cee1623
========================

``.ci/run`` ran on a clean clone of commit cee1623, the commit of release
1.1, with an empty home folder, CI's own PATH and 8 threads for the flow, and
passed in 22.5 minutes (1,340 s for ``make ci``). It ran at low priority
beside the release run's whole sign-off of the lane and the start of the
top's, so its step times are longer than alone.

.. code-block:: text

   flow (step, result, seconds)          source checks
   cts-lorcha_rast pass 43 s             bench pass 92 s
   route-lorcha_rast pass 66 s           coverage pass 137 s
   eco-lorcha_rast pass 40 s             mutants pass 1110 s
   flat pass 42 s                        model-test pass 1 s
   formal pass 143 s
   signoff-early pass 169 s
   handoff pass 46 s
   kit-eco pass 247 s
   ci: 1340 s in all, exit 0

   flat.setup_ss_func                                 36.8  pass
   flat.hold_ff_func                                  11.4  pass
   flat_kit.setup_ss_func                             31.5  pass
   flat_kit.hold_ff_func                              11.6  pass

Every step passed. The clone built byte for byte the final DEF of both
closed levels and of the updated top that the release run and the working
build made, and the lane's is release 1.0's.
