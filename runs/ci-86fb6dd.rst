CI run of commit 86fb6dd
========================

``.ci/run`` ran on a clean clone of commit 86fb6dd with an empty home
folder, CI's own PATH and 8 threads for each flow list, and passed in 28.2
minutes (1,683 s for ``make ci``). It ran at low priority beside the whole
sign-off of the 1.5 GHz grade's top, so its step times are longer than
alone. ``make ci`` now runs three lists side by side: the source checks on
six cores, the 1.4 GHz flow, and the 1.5 GHz grade's flow. The grade has the
1.4 GHz design's RTL and testbench, so the source checks are run once and
serve both grades. Each list's steps run in turn, and the lists took 1,512 s
(source checks), 1,683 s (1.4 GHz flow) and 1,220 s (grade).

.. code-block:: text

   flow (step, result, seconds)       1.5 GHz grade                        source checks
   synth-rast_lane pass 11 s          grade-designs pass 0 s               bench pass 125 s
   floorplan-rast_lane pass 2 s       synth-rast_lane_1500 pass 21 s       coverage pass 128 s
   place-rast_lane pass 26 s          floorplan-rast_lane_1500 pass 8 s    mutants pass 1258 s
   cts-rast_lane pass 140 s           place-rast_lane_1500 pass 40 s       model-test pass 1 s
   route-rast_lane pass 66 s          cts-rast_lane_1500 pass 128 s
   final-rast_lane pass 11 s          route-rast_lane_1500 pass 106 s
   abstract pass 25 s                 final-rast_lane_1500 pass 19 s
   synth-lorcha_rast pass 6 s         abstract-1500 pass 31 s
   floorplan-lorcha_rast pass 3 s     synth-lorcha_rast_1500 pass 11 s
   place-lorcha_rast pass 31 s        floorplan-lorcha_rast_1500 pass 9 s
   cts-lorcha_rast pass 74 s          place-lorcha_rast_1500 pass 24 s
   route-lorcha_rast pass 69 s        cts-lorcha_rast_1500 pass 140 s
   eco-lorcha_rast pass 38 s          route-lorcha_rast_1500 pass 140 s
   final-lorcha_rast pass 37 s        eco-lorcha_rast_1500 pass 82 s
   equiv-lorcha_rast pass 8 s         final-lorcha_rast_1500 pass 57 s
   equiv-rast_lane pass 27 s          equiv-1500 pass 50 s
   check-route pass 0 s               check-route-1500 pass 1 s
   headroom pass 47 s                 check-banned-1500 pass 13 s
   flat pass 74 s                     flat-1500 pass 110 s
   four-state pass 8 s                signoff-early-1500 pass 223 s
   scan-shift pass 10 s               check-1500 pass 7 s
   formal pass 219 s
   signoff-early pass 245 s
   check pass 7 s
   handoff pass 11 s
   kit-eco pass 361 s
   headroom-kit pass 127 s

   flat.setup_ss_func                                 54.7  pass
   flat.hold_ff_func                                  11.4  pass
   flat_kit.setup_ss_func                             48.8  pass
   flat_kit.hold_ff_func                              11.6  pass
   flat_1500.setup_ss_func                            12.2  pass
   flat_1500.hold_ff_func                              9.6  pass
   ci: 1683 s in all, exit 0

Every step passed. The clone built byte for byte the final DEFs of both
1.4 GHz levels on both kits that release 1.2's run built
(``release-1.2.rst``), and both of the grade's final DEFs that the grade's
whole sign-off judged (``grade-1500.rst``).

A first run on commit bfd00fc, whose grade had the clock-pin slew miss that
``grade-1500.rst`` describes, passed in 27.7 minutes (1,651 s) the same way.

A clean clone of commit da09a55, whose later commits change only run
records, documents and the tool notes, then passed the same way on an
otherwise idle machine in 27.5 minutes (1,638 s for ``make ci``; the lists
took 1,519 s, 1,638 s and 1,141 s), and again built all six final DEFs byte
for byte.
