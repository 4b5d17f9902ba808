Whole sign-off of the lane
==========================

``signoff run signoff/rast_lane.toml`` ran whole four times on routed lanes,
each time on a layout rebuilt after the fixes that the run before called
for, and twice more on the lane that keeps the setup reserve (see the last
section). The third run, on the layout of commit 5c40877, passed every check but
two. The fourth, on the layout rebuilt at commit 12191cb and run with
``--record``, gave **SIGNOFF PASS** for ``rast_lane``.

Faults found and fixed
----------------------

The first run (layout of commit 4b2c737) failed structure, equiv, gatesim
and every timing check.

.. code-block:: text

   FAIL  structure  fail drivers: 1 nets with drivers that can fight: scan_out[0]
   FAIL  equiv      1 of 14966 registers' next states differ: u_quant.g_row[0].limit_low[8]
   ERROR slack      [ERROR STA-1670] .../parasitics/SS.spef line 27569, syntax error
   FAIL  gatesim    fails from seed3, ones: ring word 601c8017 returned that was never sent

Synthesis had shared the tie cell of ``scan_out[0]`` with a constant register
input, and the net kept the port's name after the scan stitch took the port.
Sign-off's netlist then joined the net to the port, which gave the port two
drivers and fed the chain into that register. The stitch now renames such a
net. The new clock buffers beside the SRAMs had names built from bracketed
instance names, which the SPEF writer escaped in a form the timer cannot read
back, so new buffers now take plain numbered names. The bench judged the ring
output before the ring reset had reached it from a random start; it now waits
for the reset to act.

The second run (commit 8003ed3) showed two electrical faults.

.. code-block:: text

   FAIL  electrical  slew/func/SS: 34 pins over; worst u_render_gate.u_icg/SE 0.4889 ns (at most 0.32)
                     port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[12]

One OR gate drove the test enable of all 34 clock gates, and repair had left
that net alone. Nearby clock gates now share a buffer, eight at most. The
last flop of each chain also feeds its own logic, so each scan output now has
a buffer of its own.

Result
------

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   FAIL  gatesim      fails from ones: rast_calib.sv:119: Assertion failed
   ERROR record       runs/signoff.csv has no row for rast_lane
   SIGNOFF FAIL rast_lane (not signed off): 26 passed; failed: gatesim, record

=======================  ==========  ===========
Figure                   Limit       Third run
=======================  ==========  ===========
setup slack, SS          >= 0        +48.8 ps
hold slack, FF           >= 0        +5.8 ps
static IR drop           0.5%        0.452%
clock-pin slew, TT       60 ps       33.8 ps
port registers' skew     30 ps       4.4 ps
clock skew               none        16.4 ps
power, workload          none        105.6 mW
synthesized cells        130,000     65,660
=======================  ==========  ===========

The remaining gate-simulation fault was in the top's RTL, which the lane's
gate simulation runs around the lane's netlist. From an all-ones start the
assertion on the pending table's two-cycle path saw a change and a load
before any reset. It now starts at the first reset (commit 12191cb). The
record check needs a run with ``--record``, which the fourth run was.

.. code-block:: text

   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS rast_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The fourth run's figures, the same as the third's, stand in
``runs/signoff.csv``. Power and IR drop rest on the SRAMs' Liberty power and
the limits' macro figures, so they are estimates, and the SRAMs' timing rests
on their typical views with the 10% derate.

Runs on the lane with the setup reserve
---------------------------------------

From commit 4efd523 the flow's repair aims 5 ps above the lane's setup
reserve of 65 ps at SS (``eco-trial.rst``). The rebuilt lane ran whole with
``--record`` and gave SIGNOFF PASS. A later rebuild left the layout as it was
but wrote the GDS again with new dates, which the top's ``levels`` check
refused, so the lane ran whole once more on the GDS of commit ebf5808, which
has no dates in it. The two runs gave the same figures.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   figures: ... power_mw=106.05 period_ns=0.714 setup_slack_ns=0.091809 hold_slack_ns=0.017841 ...
   SIGNOFF PASS rast_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=======================  ==========  ===========  ==================
Figure                   Limit       Third run    Reserve, ebf5808
=======================  ==========  ===========  ==================
setup slack, SS          >= 0        +48.8 ps     +91.8 ps
hold slack, FF           >= 0        +5.8 ps      +17.8 ps
static IR drop           0.5%        0.452%       0.452%
clock-pin slew, TT       60 ps       33.8 ps      32.4 ps
power, workload          none        105.6 mW     106.0 mW
coverage, lines          90%         passes       99.8%
coverage, branches       90%         passes       99.3%
mutants, all / control   85% / 70%   passes       26 of 30 / 19 of 20
=======================  ==========  ===========  ==================

The reserve took the SLVT share from 1.9% to 7.7% and the lane's cells
after routing from 81,686 to 83,079. The run took 19 minutes with 8 cores.
