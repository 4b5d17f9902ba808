CI run of commit dbf5c91
========================

``.ci/run`` ran on a clean clone of commit dbf5c91, the commit of release
1.2, with an empty home folder, CI's own PATH and 8 threads for the flow, and
passed in 22.3 minutes (1,331 s for ``make ci``). It ran at low priority
beside the release run's whole sign-off of the top, so its step times are
longer than alone. The design-rule headroom steps are new in this list;
``headroom-kit`` includes writing the updated top's timing views, which it
reads the extraction of.

.. code-block:: text

   flow (step, result, seconds)          source checks
   cts-lorcha_rast pass 59 s             bench pass 88 s
   route-lorcha_rast pass 50 s           coverage pass 109 s
   eco-lorcha_rast pass 27 s             mutants pass 1134 s
   headroom pass 28 s                    model-test pass 0 s
   flat pass 36 s
   formal pass 154 s
   signoff-early pass 185 s
   handoff pass 10 s
   kit-eco pass 337 s
   headroom-kit pass 119 s
   ci: 1331 s in all, exit 0

   flat.setup_ss_func                                 54.7  pass
   flat.hold_ff_func                                  11.4  pass
   flat_kit.setup_ss_func                             48.8  pass
   flat_kit.hold_ff_func                              11.6  pass

Every step passed. The kit update's ECO found no net within its design-rule
margin at either level (0 buffers added, 0 cells resized). The clone built
byte for byte the final DEF of both levels, before and after the kit
update, that the release run built (``release-1.2.rst``), and the lane's is
release 1.1's.
