CI run of commit 632a2bb
========================

``.ci/run`` ran on a clean clone of commit 632a2bb with an empty home folder,
8 threads and CI's own PATH, and passed in 30 minutes (1,819 s). Against the
run of 04d6a85 (``ci-04d6a85.rst``) it adds flat timing of the updated levels
to the kit update's step, and the repair of the updated top's outputs
against the flat reference.

.. code-block:: text

   eco-lorcha_rast pass 36 s
   final-lorcha_rast pass 40 s
   flat pass 30 s
   handoff pass 19 s
   kit-eco pass 185 s
   ci: 1819 s in all, exit 0

   flat_kit.setup_ss_func                              7.9  pass
   flat_kit.hold_ff_func                              16.8  pass
   flat_kit.setup_ss_shift                           454.0  pass
   flat_kit.hold_ff_shift                             16.8  pass
   banned cells: PASS

Every other step passed as in the run of 04d6a85, mutants in 858 s. The
clone built byte for byte the final DEF and GDS of both closed levels and of
both updated levels that the whole sign-off runs judged.
