Late kit update by ECO
======================

The rule release bans every xp33 cell and every AOI or OAI cell of four or
more inputs in all Vts, and raises wire capacitance on M1 to M7 by 10%.
``make kit-eco`` takes it as an ECO on the closed databases of both levels,
the layouts of commit bccf7ef that the whole sign-off runs in
``lane-signoff.rst`` and ``top-signoff.rst`` judged. The closed databases
stay as ``make`` builds them, and the ECO works on copies in ``build/eco``.

ECO
---

``scripts/derive_kit.py`` writes the updated kit (``eco-trial.rst`` says
how). ``flow/eco_swap.tcl`` then runs on each level with the updated kit's
router RC and extraction rules. It swaps every banned instance for its exact
replacement in the same Vt, legalizes the changed cells with every other cell
locked and routes again only the nets whose pins changed or moved. It then
repairs setup and hold on the new RC in both modes, where anything misses,
and checks that the outline, the pins and the macros have not moved. The
final stage writes each level's DEF, netlist and GDS, and the lane's LEF and
timing views are written again from the updated lane, one corner a session.
The top's ECO reads those views and merges the updated lane's GDS.

Figures of the flow's own extraction, setup at SS and hold at FF over both
modes.

============================  ==========  ===========  ======  =======
Lane                          Setup SS    Hold FF      Cells   Banned
============================  ==========  ===========  ======  =======
closed, installed kit         +88.8 ps    +17.3 ps     83,079  1,089
new RC, before the swap       +87.0 ps    +18.4 ps     83,079  1,089
after the swap                +65.5 ps    +17.2 ps     84,168  0
after repair                  +65.5 ps    +17.2 ps     84,168  0
============================  ==========  ===========  ======  =======

============================  ==========  ===========  ======  =======
Top                           Setup SS    Hold FF      Cells   Banned
============================  ==========  ===========  ======  =======
closed, installed kit         +45.8 ps    +18.4 ps     42,822  19
new RC, before the swap       +40.9 ps    +18.9 ps     42,822  19
after the swap                +40.9 ps    +18.9 ps     42,841  0
after repair                  +54.8 ps    +18.9 ps     42,841  0
============================  ==========  ===========  ======  =======

Neither level missed setup or hold after the swap. The top's repair times
its drive-code outputs as flat timing does (see below) and resized 18 cells
for them; the lane's repair changed no cell. The router reported no
violation. The lane swapped 1,089 cells
(1,053 of them OAI22x1) and rerouted 3,945 nets, the top 19 cells and 92
nets. The whole ECO of both levels, with the lane's views, the banned-cell
check, the routed-figure check and the equivalence proofs of both ECO
netlists, took 3.4 minutes with 8 threads, the closed levels' final stages
included, which ran again for a changed script and wrote the same files.

The banned-cell check (``scripts/check_banned.py``) reads each final DEF.
On the closed layouts it fails, as it must::

   build/rast_lane/6_final.def: 305296 cells, 1089 banned
   build/lorcha_rast/6_final.def: 2056770 cells, 19 banned
   banned cells: FAIL

and on the ECO's layouts it passes with 0 banned cells at both levels.

Sign-off of the lane
--------------------

``signoff run eco/rast_lane.toml`` reads the same limits and settings as the
closed lane, the updated extraction rules at every corner, and a frozen
table whose start is the closed lane's DEF. It passed whole in 18 minutes
with 8 cores and was recorded.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 193 s
   PASS  corners      14 of 14 items passed, 202 s
   PASS  frozen       5 of 5 items passed, 205 s
   PASS  drc          3 of 3 items passed, 847 s
   PASS  mutants      2 of 2 items passed, 1057 s
   figures: ... power_mw=106.34 period_ns=0.714 setup_slack_ns=0.069516 hold_slack_ns=0.016739 ...
   SIGNOFF PASS rast_lane_kit: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record

=============================  ==============  ==============
Item                           Closed lane     After the ECO
=============================  ==============  ==============
setup at SS (both modes)       +91.8 ps        +69.5 ps
hold, worst corner and mode    +17.8 ps        +16.7 ps
IR drop                        0.45%           0.45%
clock-pin slew, TT             32.4 ps         33.0 ps
power, workload, TT            106 mW          106.3 mW
DRC violations                 0               0
cells added / resized          n/a             1,089 / 1,089
cells moved / nets rerouted    n/a             152 / 4,050
=============================  ==============  ==============

The frozen check held the ports, the pin shapes and their order, the outline
and the clock tree to the closed lane. The sign-off loss at SS, 22.3 ps, is
within the lane's reserve of 65 ps.

Sign-off of the top
-------------------

The first run judged the ECO of commit d6691cd, before the repair of the
outputs described below. ``signoff run eco/lorcha_rast.toml`` reads the updated lane's LEF, GDS and
timing views and takes the lanes' power from the updated lane's own run,
which the levels check found on the same GDS. It ran whole in 64 minutes
with 7 cores and was recorded.

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 324 s
   PASS  slack        36 of 36 items passed, 2151 s
   PASS  drc          3 of 3 items passed, 2688 s
   PASS  ir           2 of 2 items passed, 3597 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  mutants      1 of 2 items passed, 1585 s
   figures: ... power_mw=479.06 period_ns=0.714 setup_slack_ns=0.066817 hold_slack_ns=0.018458 ...
   SIGNOFF OPEN lorcha_rast_kit (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, faults, record

=============================  ==============  ==============
Item                           Closed top      After the ECO
=============================  ==============  ==============
setup at SS (both modes)       +73.4 ps        +66.8 ps
hold, worst corner and mode    +17.8 ps        +18.5 ps
IR drop, VDD                   2.15%           2.16%
clock-pin slew, TT             34.3 ps         35.9 ps
power, workload, TT            477.6 mW        479.1 mW
DRC violations                 0               0
cells added / resized          n/a             19 / 19
cells moved / nets rerouted    n/a             2 / 231
=============================  ==============  ==============

Every check passes but the mutant check, which runs the same RTL and bench
as the closed top and leaves the same six survivors (``mutants.rst``,
``signoff/pending``). The updated top is therefore not signed off, for that
reason alone. The loss at SS, 6.6 ps, is within the top's reserve of 30 ps.

.. image:: img/lorcha_rast_kit.png

Flat timing of the updated levels
---------------------------------

``make flat-kit`` (part of ``make kit-eco``) times the updated top with its
updated lanes on the updated kit's extraction. On the ECO of commit d6691cd
hold passed in both modes, and so did setup in the shift mode. Setup in the
functional mode missed by 12.7 ps at SS on one drive-code output.

.. code-block:: text

   Startpoint: g_column[0].u_drive_map.dc_code[29]$_DFFE_PP_
                 549.9  549.9   clock network delay (propagated)
    6.9   79.0  100.6  650.5 v g_column[0].u_drive_map.dc_code[29]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
   10.3  122.2   69.5  720.0 ^ _3150_/Y (INVx1_ASAP7_75t_SL)
   32.5   40.6   44.0  764.0 ^ output258/Y (BUFx12f_ASAP7_75t_L)
                        805.0   data arrival time
                 444.5 1158.5   clock network delay (propagated)
                       1147.1 ^ u_lane2/u_render.queue[0][70]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                -355.0  792.1   output external delay
                        -12.9   slack (VIOLATED)

The output budget counts from the register clock pin nearest the mean
arrival. Flat timing takes that mean over the lanes' registers too and picks
a lane register, 444.5 ps after the clock pin at SS. The top alone picks one
of its own pins (an SRAM clock pin in column 0), which shares most of its
clock path with this register, so the top alone also gains 65.6 ps of common
path and read +82.0 ps on the same output. The closed layouts had only
1.6 ps of flat setup there, and the higher wire capacitance took the rest,
most of it on the INVx1 that drives the wire to the port buffer.

A first repair, with the outputs' budgets 75 ps tighter against the top's
own reference, resized 59 cells but not this inverter, and flat timing still
read -12.9 ps. The repair now times the drive-code outputs and ``trap_ready``
from the clock edge 435 ps late with no reference pin, close to what flat
timing does, and sets their budgets back afterwards (commit 632a2bb). It
found 13 outputs short by up to 31.0 ps and resized 18 cells. Flat timing of
the updated levels then passed.

.. code-block:: text

   flat_kit.setup_ss_func                              7.9  pass
   flat_kit.hold_ff_func                              16.8  pass
   flat_kit.hold_ss_func                              38.3  pass
   flat_kit.setup_ss_shift                           454.0  pass
   flat_kit.hold_ff_shift                             16.8  pass
   flat_kit.hold_ss_shift                             34.7  pass

The lane's ECO did not change, and its sign-off above stands.

Second sign-off of the top
--------------------------

``signoff run eco/lorcha_rast.toml`` ran whole again on the ECO of commit
632a2bb, in 60 minutes with 7 cores, and was recorded.

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 269 s
   PASS  slack        36 of 36 items passed, 1726 s
   PASS  drc          3 of 3 items passed, 2603 s
   PASS  ir           2 of 2 items passed, 3215 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  mutants      1 of 2 items passed, 1323 s
   figures: ... power_mw=479.06 period_ns=0.714 setup_slack_ns=0.066817 hold_slack_ns=0.018458 ...
   SIGNOFF OPEN lorcha_rast_kit (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, faults, record

=============================  ==============  ==============
Item                           First run       Second run
=============================  ==============  ==============
setup at SS (both modes)       +66.8 ps        +66.8 ps
hold, worst corner and mode    +18.5 ps        +18.5 ps
IR drop, VDD                   2.16%           2.16%
clock-pin slew, TT             35.9 ps         35.9 ps
DRC violations                 0               0
cells added / resized          19 / 19         19 / 37
cells moved / nets rerouted    2 / 231         4 / 206
flat setup at SS, func         -12.7 ps        +7.9 ps
=============================  ==============  ==============

The worst setup path of the top alone is not an output, so its figure did
not move. The mutant check is the only open item, as before.

Not run
-------

Only the top's outputs needed the repair step. Its hold repair has run only
in the earlier trials (``eco-trial.rst``).
The SRAMs have typical timing views only, so the timing and power figures
that touch them are estimates.
