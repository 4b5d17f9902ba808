First clock tree and routing trial
==================================

The clock tree, routing and final stages (``flow/cts.tcl``,
``flow/route.tcl``, ``flow/final.tcl``) were first run on the placed
databases of both levels, from the working tree after commit 4eaee5f, with 8
threads. The lane routed clean. The top stopped at its own gate before
detailed routing, and one detailed route was run past the gate only to
measure its time and violations.

Lane
----

=========================  ===========  ===========  ===========
Stage                      Setup SS     Hold FF      Overflow
=========================  ===========  ===========  ===========
placement                  +45.1 ps     not repaired
clock tree                 +33.5 ps     +10.0 ps
global route               +28.7 ps     +7.3 ps      0
detailed route, extracted  +36.8 ps     +6.3 ps      0
=========================  ===========  ===========  ===========

The router left no violation, wiring fault or antenna violation. The lane's
``clk`` tree reached its 14,634 registers at 272 to 285 ps at SS (spread
13 ps), and the worst clock-pin slew at TT was 51.7 ps after the tree,
against the 60 ps limit. The clock wires are estimated on M5, whose
resistance is about a third of the stock estimate. The SRAM clock pins were
taken off before the tree and each got its own buffer from the tree beside
it, because on a shared leaf net their slew passed 200 ps.

.. code-block:: text

   setup_wns_ss_ps 36.8
   hold_wns_ff_ps 6.3
   router_violations 0
   utilization_pct 69.5
   slvt_share_pct 1.4

Top
---

.. code-block:: text

   setup_wns_ss_ps -303.8      (global route)
   setup_tns_ss_ps -68330.1
   hold_wns_ff_ps -36.6
   overflow_edges 77

The top missed by 230 ps after the tree. Three causes were read from the
paths. The reset inputs took their budget from the mean clock arrival, so
after the tree they carried 560 ps of latency into a bounded delay meant for
an asynchronous input (-181 to -305 ps, about 20 endpoints). The pending
calibration table reaches the four drive maps across the strip in one cycle
(-128 ps on 400 endpoints), although the architecture gives that path two
cycles. The drive maps were held in narrow bands under the lanes, and global
routing overflowed there and at the lanes' clock pins. A ring_clk leaf beside
lane 2's pins reached 141 ps of slew after routing. The trial detailed route
past the gate left no violation and took 37 s.

Fixes that followed: the reset inputs are constrained as asynchronous inputs
without a reference pin, the pending table path is a two-cycle path backed
by an assertion in ``rast_calib``, and the strip's placement is reworked. The
floorplans no longer place macros with exact coordinates off the routing
tracks, which had stopped the detailed router on every SRAM pin.

Stage times
-----------

=========  =========  ======  ======  ================  ======
Level      Floorplan  Place   Tree    Route             Final
=========  =========  ======  ======  ================  ======
lane       0.9 s      11 s    57 s    41 s              25 s
top        1.5 s      12 s    31 s    91 s (trial)      41 s
=========  =========  ======  ======  ================  ======

Flat timing across both levels (``scripts/flat_timing.tcl``) at placement
gave +45.1 ps setup at SS and -15.8 ps hold at FF before any hold repair.
Sign-off was not run on these layouts.
