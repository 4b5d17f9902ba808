Both levels routed in CI after the sign-off fixes
=================================================

Commit 12191cb was cloned afresh and run by ``.ci/run`` with an empty home
folder and 8 threads. Every step passed in 1,401 s, 871 s of it for the
mutants, and the equivalence proofs of both final netlists passed (7 s and
18 s). The fixes that the lane's sign-off called for (buffered test enable of
the clock gates, a buffer at each scan output, plain names for new clock
buffers, the renamed scan tie net) changed the placement of both levels.

==============================  ==============  ==============
Figure                          ``rast_lane``   ``lorcha_rast``
==============================  ==============  ==============
synthesized standard cells      65,660          24,668
die                             145.3 x 180.1   671.5 x 278.4 um
utilization at the floorplan    62.0%           61.9%
placed WNS at SS                +38.4 ps        +72.3 ps
routed setup WNS at SS          +43.8 ps        +55.0 ps
routed hold WNS at FF           +6.5 ps         +17.0 ps
cells after routing             81,196          46,024
SLVT share after routing        0.7%            1.7%
clk insertion at SS, mean       240.8 ps        453.4 ps
worst clock-pin slew at TT      42.5 ps         47.1 ps
router violations               0               0
==============================  ==============  ==============

.. code-block:: text

   flat  setup WNS (ps), SS   28.9
         hold WNS (ps), FF    -0.3     scan_in[3] -> u_input.pair_word[4], functional mode
         hold WNS (ps), SS    13.0

The flat hold miss sits on a scan input in the functional mode. The top
alone holds +17.0 ps there. In the flat run the port's mean clock arrival is
taken over the lanes' registers too, which moves the input's reference. It
stands open in ``signoff/pending``. The top's global routing counted 289
edges over the adjusted capacity and none short of real tracks, and detailed
routing closed them.

.. image:: img/rast_lane_route.png
   :width: 30%

.. image:: img/lorcha_rast_route.png
   :width: 90%
