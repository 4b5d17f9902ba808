CI run of commit ff1ad15
========================

``.ci/run`` ran on a clean clone of commit ff1ad15 with an empty home folder
and 8 threads, and passed in 29 minutes (1,743 s). It is the first CI run with
coverage, with flat timing in both modes, with the setup reserve held by the
routed-figure check and with the frozen outline. The run before it, on
commit 4b3955b, failed only its model test: its venv, built from Python 3.11
with the system's site packages, loaded a NumPy built for Python 3.13.
Commit 2af6841 builds the venv from the system's ``python3`` alone.

.. code-block:: text

   ci steps (step, result, seconds):
   bench pass 73 s
   coverage pass 108 s
   mutants pass 951 s
   model-test pass 1 s
   synth-rast_lane pass 8 s
   floorplan-rast_lane pass 1 s
   place-rast_lane pass 13 s
   cts-rast_lane pass 67 s
   route-rast_lane pass 65 s
   final-rast_lane pass 10 s
   abstract pass 19 s
   synth-lorcha_rast pass 7 s
   floorplan-lorcha_rast pass 3 s
   place-lorcha_rast pass 19 s
   cts-lorcha_rast pass 39 s
   route-lorcha_rast pass 78 s
   final-lorcha_rast pass 33 s
   equiv-lorcha_rast pass 8 s
   equiv-rast_lane pass 23 s
   check-route pass 0 s
   flat pass 40 s
   four-state pass 4 s
   scan-shift pass 3 s
   signoff-early pass 165 s
   check pass 5 s
   ci: 1743 s in all, exit 0

The mutant step passes because the top's open mutant check is listed in
``signoff/pending``. The clone built the same layouts as the sign-off runs:
its final DEF and GDS of both levels are byte for byte those of the build
that ``signoff`` judged.

=============================  ==========  ==========
Figure (flow, routed)          Lane        Top
=============================  ==========  ==========
setup at SS                    +88.8 ps    +34.5 ps
setup reserve                  65 ps       30 ps
hold at FF                     +17.3 ps    +13.7 ps
hold, shift mode, SS           +37.3 ps    +37.5 ps
global-route overflow edges    0           257
router violations              0           0
flat timing, func, SS / FF     setup +37.4 ps, hold +13.7 ps
flat timing, shift, SS / FF    setup +415.7 ps, hold +13.7 ps
=============================  ==========  ==========

The top's global-route overflow counts edges over the adjusted capacity;
detailed routing closes them with no violation.
