Both levels routed in CI
========================

Commit 4b2c737 was cloned afresh and run by ``.ci/run`` with an empty home
folder and 8 threads. Every step passed in 1,601 s, 967 s of it for the
mutants. Both levels went through synthesis, floorplan, placement, clock
tree, routing and the final stage with no overflow of real tracks and no
router violation.

==============================  =============  =============
Figure                          ``rast_lane``  ``lorcha_rast``
==============================  =============  =============
synthesized standard cells      65,660         24,676
die                             145.3 x 180.1  671.5 x 278.4 um
utilization at the floorplan    62.0%          61.9%
placed WNS at SS                +44.2 ps       +60.4 ps
routed setup WNS at SS          +24.6 ps       +19.5 ps
routed hold WNS at FF           +9.0 ps        +15.4 ps
cells after routing             80,273         43,275
SLVT share after routing        0.8%           1.4%
clk insertion at SS, mean       236.3 ps       425.9 ps
clk spread at SS                10.4 ps        24.3 ps
worst clock-pin slew at TT      35.0 ps        47.8 ps
router violations               0              0
==============================  =============  =============

Flat timing of the top with its four lanes under their instance paths, on
the final netlists and the extracted parasitics, gave +15.3 ps setup at SS
and +3.1 ps hold at FF, with +113.2 ps setup and +34.7 ps hold across the
lane ports. The four-state reset simulation, the scan shift through all 84
chains, the floorplan check and early sign-off at both levels passed.

.. code-block:: text

   lorcha_rast  route   setup_wns_ss_ps 19.5   hold_wns_ff_ps 15.4   router_violations 0
   rast_lane    route   setup_wns_ss_ps 24.6   hold_wns_ff_ps 9.0    router_violations 0
   flat         setup WNS (ps), SS 15.3       hold WNS (ps), FF 3.1

The top's worst setup path runs from ``rst_n`` to the reset tree, bounded at
714 ps as an asynchronous input. Its global routing counted 716 edges over
the adjusted capacity, none short of real tracks, and detailed routing
closed them. The top's clock insertion is 426 ps at SS, above the plan's
300 ps, because its tree must reach the registers beside the lanes' pins
across the whole strip. The lanes' registers sit about 20 ps before the
top's.

Open after this run
-------------------

Both levels keep less than the 65 ps setup reserve that the late kit update
needs (see ``eco-trial.rst``). Hold at the top's input ports is only 3 ps in
flat timing. The whole sign-off has not been run on these layouts, so IR
drop, DRC, LVS, power and sign-off's own timing are not measured here.

.. image:: img/rast_lane_route.png
   :width: 40%

.. image:: img/lorcha_rast_route.png
   :width: 90%
