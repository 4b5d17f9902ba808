Whole sign-off of the top
=========================

``signoff run signoff/lorcha_rast.toml`` ran whole on the routed top five
times, each after the lane had passed its own whole run on the same lane
layout.

First run, layout of commit 12191cb
-----------------------------------

The run was stopped before it ended. It had passed equivalence, the RTL
checks, the bench, coverage, placement, gate simulation, crossings, power,
grid, LVS and parasitics, and failed these.

.. code-block:: text

   FAIL  structure   34 unread inputs: trap_data[94] to trap_data[127]
   OPEN  mutants     24 of 30 caught over all modules (85% needed)
   FAIL  electrical  slew/func/SS: 12 pins over; worst u_reset._046_/B1 0.782 ns (at most 0.32)
   FAIL  slack       hold/shift/SS: -0.041859 ns, ring_rst_n to u_reset.u_sync_ring.sync_first$_DFF_P_/D; 6 endpoints

The unread inputs are the trapezoid word's reserved field, which the
specification has the hardware ignore. The configuration lists them under
``[[allow]]`` with that reason.

The slew misses were all on one net, from the ``test_mode`` pin to the reset
synchronizers' bypass muxes, the OR gate of the clock gates' test enable and
the four lanes' ``test_mode`` pins, 470 um apart. The port buffering passes
over inputs under case analysis, and the wire estimate leaves a net under
case analysis at zero, so repair saw no load on it even with the case
lifted. The placement stage now lifts the case for the port buffers as well,
and estimates the wires again before repair (commit 4fb66ef). At placement
the net then reads 125 fF of wire and gets a buffer tree.

The hold misses ran from ``ring_rst_n`` into the first stage of its
synchronizer and through the test bypass into the first register of the
ring reset tree. Only the shift mode times them, since the functional mode
treats the pin as asynchronous, and the flow repaired hold in the functional
mode alone. The tree and routing stages now read the shift constraints into
a second mode, with a scene at each corner, so that every repair covers both
modes (commit 67f0370).

Second run, layout of commit db910f7
------------------------------------

By then the flow also kept the setup reserve for the late kit update
(30 ps at the top, ``eco-trial.rst``). The run took 63 minutes with 6 cores.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 2250 s
   PASS  slack        36 of 36 items passed, 2254 s
   PASS  ir           2 of 2 items passed, 3473 s
   FAIL  levels       0 of 1 items passed
           fail rast_lane: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  record       0 of 1 items passed
           fail pending/*: nothing fails under the pending row lorcha_rast:record: remove the row
   SIGNOFF FAIL lorcha_rast (not signed off): 27 passed; failed: levels, record; open: mutants

A rebuild of the lane after its own run had left its layout unchanged but
written the GDS again, with new dates in it. The GDS is now written without
timestamps (commit ebf5808), and the lane ran whole again on it.

=============================  ===================  ===================
Item                           First run            Second run
=============================  ===================  ===================
worst slew, SS                 0.782 ns (fail)      within the limits
hold, shift mode, SS           -41.9 ps (fail)      met
setup at SS (both modes)       not reached          +34.4 ps
hold at FF (both modes)        not reached          +14.3 ps
IR drop, VSS / VDD             not reached          0.84% / 0.60% (of 2.5%)
clock-pin slew                 not reached          32.4 ps
power at TT (own cells)        not reached          53.2 mW
mutants, all / control         24 of 30 / 18 of 20  24 of 30 / 18 of 20
=============================  ===================  ===================

In this run the lanes drew no current: their own run had judged another
GDS, so the top took no power from it, and the IR figure above is the top's
own logic and SRAMs alone.

Third run, layout of commit ebf5808
-----------------------------------

With the lane's run on the same GDS, the levels check passed and the top
took each lane's power from that run (106 mW each, 477 mW in all). The drop
then failed.

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 2742 s
           fail drop/VDD: 4.4411 % (at most 2.5), 31.1 mV at u_lane0 (102.753, 185.577)
           fail drop/VSS: 4.4041 % (at most 2.5), 30.8 mV at u_lane3 (568.833, 185.193)
   PASS  levels       1 of 1 items passed
   figures: ... power_mw=477.43 period_ns=0.714 setup_slack_ns=0.034377 hold_slack_ns=0.014278 ...
   SIGNOFF FAIL lorcha_rast (not signed off): 27 passed; failed: ir; open: mutants

Sign-off feeds each lane's current into the centre of each of its M6 pin
straps, 33 a net, about 4.6 mA each. The straps are 0.288 um wide
(1.32 ohm a micron at 0.38 ohm a square), and the top's M7 straps of one
net crossed them only every 10.8 um. At the worst pin the current came
3.6 mA from the via 2.9 um to one side and 1.6 mA from the via 7.9 um to the
other, about 15 mV of the 31 mV on the M6 pin alone. The rest lay in the
sparse upper grid: M8 and M9 straps of 2 um at a 10 um pitch, one under each
pad. The grid now crosses the pins with M7 every 2.7 um for each net, and
M8 and M9 carry straps of 1.4 um every 5 um for each net, two or three
under each pad, within the 1.0 um spacing that the LEF asks of wide metal
(a first try with 1.6 um straps 0.9 um apart gave 374 spacing violations
on M8). The bump source list was written again for the new straps.

Fourth run, layout of commit 7d33360
------------------------------------

The top was rebuilt with the stronger grid; the lane and its own run stayed
as they were. A partial run of power and IR on the rebuilt top read 2.15%
first, and the whole run then gave this. It took 59 minutes with 7 cores.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 3045 s
   PASS  slack        36 of 36 items passed, 1971 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  mutants      1 of 2 items passed, 1286 s
   figures: ... power_mw=477.57 period_ns=0.714 setup_slack_ns=0.073411 hold_slack_ns=0.008638 ...
   SIGNOFF OPEN lorcha_rast (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

===========================  ==============  ===============  ===============
Item                         Limit           Third run        Fourth run
===========================  ==============  ===============  ===============
IR drop, VDD / VSS           2.5%            4.44% / 4.40%    2.15% / 2.13%
setup at SS (both modes)     >= 0            +34.4 ps         +73.4 ps
hold, worst corner and mode  >= 0            +14.3 ps         +8.6 ps
clock-pin slew, TT           60 ps           32.4 ps          34.3 ps
power, workload, TT          none            477.4 mW         477.6 mW
coverage, lines / branches   90% / 90%       99.5% / 98.5%    99.5% / 98.5%
mutants, all / control       85% / 70%       24 of 30 / 18    24 of 30 / 18
                                             of 20            of 20
===========================  ==============  ===============  ===============

Every check passes but the mutant check, whose six survivors are set out in
``mutants.rst``. The top is therefore not signed off. The stronger grid
took M7 tracks, yet the top still routed with no router violation. Flat
timing of this layout misses hold by 1.1 ps at FF on one trapezoid input,
because it counts the input's delay from the mean clock arrival over the
lanes' registers too. The top alone holds that path with +15.5 ps
(``signoff/pending``). The SRAMs have typical views only, so the timing and
power figures that touch them are estimates.

Fifth run, layout of commit bccf7ef
-----------------------------------

The top's routed database now passes through the port hold ECO
(``eco-ports.rst``) before its final stage. The lane and its own run stayed
as they were. The run took 61 minutes with 7 cores, and was recorded.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2484 s
   PASS  slack        36 of 36 items passed, 2506 s
   PASS  ir           2 of 2 items passed, 2795 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  mutants      1 of 2 items passed, 1063 s
   figures: ... power_mw=477.6 period_ns=0.714 setup_slack_ns=0.073411 hold_slack_ns=0.017828 ...
   SIGNOFF OPEN lorcha_rast (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

=============================  ===============  ===============
Item                           Fourth run       Fifth run
=============================  ===============  ===============
setup at SS (both modes)       +73.4 ps         +73.4 ps
hold, worst corner and mode    +8.6 ps          +17.8 ps
IR drop, VDD                   2.15%            2.15%
clock-pin slew, TT             34.3 ps          34.3 ps
DRC violations                 0                0
power, workload, TT            477.6 mW         477.6 mW
mutants, all / control         24 of 30 / 18    24 of 30 / 18
                               of 20            of 20
=============================  ===============  ===============

The worst hold is now at FF between two registers of ``u_input``
(``broadcast_left[18]`` to ``left_rows[16]``), +17.8 ps. The mutant check stays open for the reasons in ``mutants.rst``.
