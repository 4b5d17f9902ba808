CI run of commit 04d6a85
========================

``.ci/run`` ran on a clean clone of commit 04d6a85 with an empty home folder,
8 threads and the PATH that CI gives, whose ``python3`` is 3.11. It passed in
30 minutes (1,776 s). It is the first CI run with the top's port hold ECO,
the hand-off views and the kit update's ECO of both levels.

The CI run of commit 0d878b9 had failed after 5 s, when pip found no NumPy
2.5.5 for Python 3.11. NumPy 2.3.5 installs on both 3.11 and 3.13 (commit
ca2c58b), and a clean clone of ca2c58b then passed in 27 minutes (1,598 s).
A first run of the kit update's ECO in a clean clone stopped at the kit
derivation, whose guard refused a build folder inside the repository;
commit 47e7aa1 allows the ignored ``build/``.

.. code-block:: text

   ci steps (step, result, seconds):
   bench pass 72 s
   coverage pass 97 s
   mutants pass 843 s
   model-test pass 1 s
   synth-rast_lane pass 8 s
   floorplan-rast_lane pass 1 s
   place-rast_lane pass 13 s
   cts-rast_lane pass 67 s
   route-rast_lane pass 57 s
   final-rast_lane pass 9 s
   abstract pass 14 s
   synth-lorcha_rast pass 5 s
   floorplan-lorcha_rast pass 3 s
   place-lorcha_rast pass 19 s
   cts-lorcha_rast pass 41 s
   route-lorcha_rast pass 56 s
   eco-lorcha_rast pass 37 s
   final-lorcha_rast pass 34 s
   equiv-lorcha_rast pass 8 s
   equiv-rast_lane pass 18 s
   check-route pass 0 s
   flat pass 32 s
   four-state pass 5 s
   scan-shift pass 4 s
   signoff-early pass 149 s
   check pass 6 s
   handoff pass 17 s
   kit-eco pass 160 s
   ci: 1776 s in all, exit 0

The mutant step passes because the top's open mutant check is listed in
``signoff/pending``. The clone built byte for byte the final DEF and GDS of
both closed levels and of both updated levels that the whole sign-off runs
judged (``top-signoff.rst``, ``kit-eco.rst``).

.. code-block:: text

   flat.setup_ss_func                                  1.6  pass
   flat.hold_ff_func                                  16.5  pass
   flat.hold_ss_func                                  35.4  pass
   flat.setup_ss_shift                               459.4  pass
   flat.hold_ff_shift                                 16.5  pass
   flat.hold_ss_shift                                 33.1  pass
   banned cells: PASS
