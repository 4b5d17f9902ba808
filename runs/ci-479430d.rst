CI run of commit 479430d
========================

``.ci/run`` ran on a clean clone of commit 479430d with an empty home
folder, CI's own PATH and 8 threads for each flow list, and passed in 29.6
minutes (1,770 s for ``make ci``). It ran at low priority beside the whole
sign-off of the updated top, so its step times are longer than alone. The
lists took 1,567 s (source checks), 1,770 s (1.4 GHz flow) and 1,561 s
(grade). The grade's list now holds the lane's port ECO and the top's
output ECO, and both flow lists hold the checks of the final layouts.

.. code-block:: text

   flow (step, result, seconds)         1.5 GHz grade                          source checks
   synth-rast_lane pass 7 s             grade-designs pass 0 s                 bench pass 89 s
   floorplan-rast_lane pass 1 s         synth-rast_lane_1500 pass 12 s         coverage pass 119 s
   place-rast_lane pass 14 s            floorplan-rast_lane_1500 pass 7 s      mutants pass 1359 s
   cts-rast_lane pass 104 s             place-rast_lane_1500 pass 25 s         model-test pass 0 s
   route-rast_lane pass 57 s            cts-rast_lane_1500 pass 103 s
   final-rast_lane pass 11 s            route-rast_lane_1500 pass 72 s
   abstract pass 22 s                   eco-rast_lane_1500 pass 38 s
   synth-lorcha_rast pass 5 s           final-rast_lane_1500 pass 15 s
   floorplan-lorcha_rast pass 2 s       abstract-1500 pass 39 s
   place-lorcha_rast pass 24 s          synth-lorcha_rast_1500 pass 12 s
   cts-lorcha_rast pass 107 s           floorplan-lorcha_rast_1500 pass 8 s
   route-lorcha_rast pass 147 s         place-lorcha_rast_1500 pass 33 s
   eco-lorcha_rast pass 75 s            cts-lorcha_rast_1500 pass 324 s
   final-lorcha_rast pass 63 s          route-lorcha_rast_1500 pass 179 s
   equiv-lorcha_rast pass 17 s          eco-lorcha_rast_1500 pass 77 s
   equiv-rast_lane pass 34 s            outputs-lorcha_rast_1500 pass 99 s
   check-route pass 1 s                 final-lorcha_rast_1500 pass 47 s
   headroom pass 66 s                   equiv-1500 pass 41 s
   flat pass 80 s                       check-route-1500 pass 0 s
   four-state pass 9 s                  check-banned-1500 pass 12 s
   scan-shift pass 20 s                 flat-1500 pass 71 s
   scan-shift-final pass 15 s           signoff-early-1500 pass 226 s
   formal pass 186 s                    check-1500 pass 8 s
   signoff-early pass 204 s             check-final-1500 pass 20 s
   check pass 8 s                       scan-shift-final-1500 pass 11 s
   check-final pass 29 s                test-final-checks-1500 pass 82 s
   handoff pass 21 s
   kit-eco pass 304 s
   headroom-kit pass 109 s
   check-final-kit pass 18 s
   scan-shift-final-kit pass 10 s

   flat.setup_ss_func                                 78.9  pass
   flat.hold_ff_func                                  10.1  pass
   flat_kit.setup_ss_func                             35.7  pass
   flat_kit.hold_ff_func                              11.3  pass
   flat_1500.setup_ss_func                             4.2  pass
   flat_1500.hold_ff_func                             10.7  pass
   ci: 1770 s in all, exit 0

Every step passed. The clone built byte for byte the six final DEFs that
the sign-off runs of release 1.4 judged (``release-1.4.rst``).

A first run on commit e6f2408 failed one step, ``flat-1500``, with flat
setup of the grade at -14.1 ps on six drive-code outputs, in 27.5 minutes
(1,651 s); every other step passed. Commit 479430d adds the grade top's
output ECO stage for it.
