CI run of commit 641a593
========================

``.ci/run`` ran on a clean clone of commit 641a593 with an empty home folder,
CI's own PATH and 8 threads for the flow, and passed in 23.3 minutes (1,391 s
for ``make ci``). It is the first CI run with the mutant proofs
(``make formal``) among the flow's steps and with the per-mode SDC files in
the hand-off views. It ran at low priority beside the whole sign-off of the
updated top in the release run, so its step times are longer than alone.

.. code-block:: text

   flow (step, result, seconds)          source checks
   cts-lorcha_rast pass 46 s             bench pass 92 s
   flat pass 77 s                        coverage pass 120 s
   formal pass 148 s                     mutants pass 1178 s
   signoff-early pass 221 s              model-test pass 1 s
   handoff pass 41 s
   kit-eco pass 240 s
   ci: 1391 s in all, exit 0

   flat.setup_ss_func                                 22.0  pass
   flat.hold_ff_func                                  11.4  pass

Every step passed. The clone built byte for byte the final DEF of both
closed levels and of both updated levels that release 1.0 built.
