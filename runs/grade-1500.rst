1.5 GHz grade
=============

The 1.5 GHz grade builds both levels again at a ``clk`` period of 666 ps,
from the frozen RTL (12191cb) and the locked testbench, on the updated kit
from synthesis on, in ``build/g1500``. Its levels are signed off as
``rast_lane_1500`` and ``lorcha_rast_1500``. The period is set once, in
``constraints/grades.toml``, and the budgets that follow from it are in the
specification's timing plan. This record holds the trial, every run that
decided something, the grade's whole sign-off runs and the check that the
1.4 GHz layouts did not move. The release run that builds all six
configurations from one commit is release 1.3's (``release-1.3.rst``).

.. image:: img/lorcha_rast_1500.png
   :alt: the grade's top after routing, lanes along the north edge

.. image:: img/rast_lane_1500.png
   :alt: the grade's lane after routing

Trial
-----

Both levels were synthesized at 666 ps on the updated kit with its 180
banned cells unused (67,428 cells in the lane, 24,689 at the top) and laid
out with the flow's placement repair, which brings in SLVT by slack within
its 23% share. The worst setup path of each group of the timing plan, read
by ``scripts/path_groups.tcl`` at SS with scan flip-flops, clock gates, OCV
and uncertainty in, is below. At placement the clocks are ideal, and on the
global routes the tree is built and a global route is made anew on the tree
stage's database. The shift mode's worst path was 520 ps or more at both
levels at both stages, on the ring-to-core crossing bound in the lane.

=============================  ==================  ==================
Lane group (worst path)        placement           global route
=============================  ==================  ==================
in-row error loop              +51.5 ps            +31.4 ps
multipliers                    +53.9 ps            +25.6 ps
spot rendering                 +53.1 ps            +22.1 ps
SRAM reads                     +231.6 ps           +256.0 ps
lane input ports               +140.9 ps           +98.0 ps
lane output ports              +84.4 ps            +74.0 ps
clock-gate enables             +292.2 ps           +73.6 ps
worst of all                   +51.5 ps            -1.2 ps (SRAM write
                                                   data, ``u_buffer``)
=============================  ==================  ==================

=============================  ==================  ==================
Top group (worst path)         placement           global route
=============================  ==================  ==================
trapezoid input stage          +113.3 ps           +18.2 ps
input stage registers          +43.2 ps            +7.5 ps
broadcast along the strip      +59.4 ps            -0.5 ps
SRAM reads                     +209.0 ps           +235.5 ps
drive-code outputs             +28.0 ps            +16.5 ps
lane ports, into the lanes     +230.2 ps           +149.6 ps
lane ports, out of the lanes   +99.6 ps            +76.8 ps
clock-gate enables             +198.0 ps           +26.9 ps
worst of all                   -912.8 ps           -10.3 ps (queue
                                                   ``wait_head`` to
                                                   ``trap_data``)
=============================  ==================  ==================

Every group of the lane met at placement, with 3.3% of its cells in SLVT.
On the global routes only an SRAM write-data pin fell short, by 1.2 ps, and
the route stage's repair on the global routes closed it. The lane routed
at +31.6 ps of setup at SS and +8.5 ps of hold at FF by the flow's own
extraction, with 4.8% SLVT.

At the top's placement one path missed by 912.8 ps: the lane-switch flag of
column 3's drive map (x = 624 um) to ``u_calib.waiting[3]`` (x = 181 um),
a single-cycle path of about 440 um. Placement's repair had put the last
buffer of its chain (``rebuffer913``) back beside the driver at x = 621 um,
so the last 440 um ran from one BUFx3. The tree stage's repair rebuilt the
chain, and on the global routes the path was no longer among the worst. The
groups that the plan names as binding stood within 18 ps of zero on the
global routes (broadcast -0.5 ps, input stage +7.5 ps, drive codes +16.5 ps
against their budget), and the route stage's repair on the global routes
brought the whole top to +15.7 ps once routed. The queue write path into
column 2's SRAM was the worst end on the global routes (-10.3 ps) and was
repaired there as well.

No floorplan change was needed. The grade's outline, pins and macro
placements are those of the 1.4 GHz design: the PINS sections of both
levels' final DEFs, their die areas and the placement of every SRAM and
lane are byte for byte release 1.2's.

Runs that decided something
---------------------------

1. The first run of the grade's lane stopped at the tree stage: ``no
   scan_out_buffer_16``. Placement's setup repair had taken out the
   scan-out buffer of chain 16, which the tree stage finds by name to
   restitch the chain. The 1.4 GHz lane's repair keeps them by chance, the
   top holds them with ``set_dont_touch``, and the grade's lane now holds
   them the same way (``flow/place.tcl``).

2. The flat output reference was first measured by sums on the top's own
   database: the mean arrival of the top's registers and, for each lane, the
   arrival at its clock pin plus the lane's own mean register latency from
   its route stage. On release 1.2's final layouts that gave 472.8 ps where
   flat timing reads 427.0 ps. The lane's own latency counts its port's
   driving cell and wire (about 17 to 20 ps), and flat timing's reference is
   the early arrival of the register nearest the mean, not the mean. The
   measurement was therefore made the way flat timing makes it, by a flat
   session of the top as it stands with the final lane
   (``measure_flat_output_reference`` in ``flow/flat_outputs.tcl``). On
   release 1.2's tree-stage database, with the updated kit's RC, it gives
   453.3 ps in 15 s.

3. The first whole build of the grade (scripts of commit b270b20) met flat
   timing at 666 ps (setup +13.5 ps at SS, hold +9.6 ps at FF, both modes),
   and the top alone routed at +15.7 ps and +13.0 ps. The lane's whole
   sign-off on that build passed every check but ``record``, which had no
   row for ``rast_lane_1500`` yet (setup +34.5 ps, hold +10.4 ps, IR drop
   0.484% of 0.5%). A partial sign-off of the top (frozen, sdc, constrained,
   exceptions, slack, clocks, electrical) passed all but the clock check:

   .. code-block:: text

      FAIL  clocks
              fail slew/func/TT: 68.518 ps (at most 60), g_column[1].u_drive_map.active_table[411]$_DFF_P_/CLK; 1 of 8732 pins over

4. Cause: on the updated kit's wires the builder's leaves came out over the
   flow's 55 ps repair threshold at 131 clock pins, against 3 in release
   1.2, 94 of them on three leaves of column 1's drive-map table clock. The
   tree stage gives each such pin a copy of its leaf driver (BUFx16f or
   BUFx24) beside that driver, and 30 to 38 copies on one leaf net loaded
   the driver until its remaining pins went over: the routed top read
   89.0 ps at SS and 68.6 ps at TT. The release run that had been started
   at 00:21 on commit bfd00fc was stopped at 00:34 once this showed.

5. Trials of the cure, each judged on the tree stage's estimate and the
   routed clock report:

   ===========================================  ============================================
   Trial                                        Result
   ===========================================  ============================================
   one copy of the leaf driver at the centre    leaves cured; each queue SRAM's clock pin
   of each leaf's pins over the limit, and      went to 93 to 98 ps at SS, as repeated
   repeated                                     buffers at the pin did not help
   the builder's slew target 40 ps at the top   6 pins over, but the global routes missed
                                                setup by 52.7 ps and the route stage
                                                stopped before detailed routing
   upsizing leaf drivers with two or more pins  nothing to upsize: the builder had already
   over                                         made them BUFx16f and BUFx24
   a BUFx4f halfway along each pin's wire,      registers cured; SRAM clock pins at 82 ps
   the SRAM clock buffer at the macro's edge    at SS, the buffer being far from the pin
   the same with the SRAM clock buffer at the   routed clock pins at 43.0 ps at TT; the top
   pin's own shape                              alone missed setup by 2.2 ps on
                                                ``trap_data[74]``
   ===========================================  ============================================

   The last trial's miss came from the route stage's repair on the global
   routes. It times the drive-code outputs from the measured reference, and
   on estimated wires they read 50 to 60 ps short while they end met once
   routed. The repair took that end to be out of reach and stopped before
   the trapezoid inputs, whose hold padding on the same routes had taken
   their setup to -7.8 ps. The router has an option for this case, which
   lets setup repair close the ends within reach. It is set for the grade's
   top alone, in ``tools/repair_hook.tcl``.

6. The build with both cures (commit 86fb6dd): the top alone routed at
   +4.8 ps of setup and +12.3 ps of hold, flat timing met at +12.2 ps and
   +9.6 ps, and the worst routed clock pin read 46.8 ps at TT. The lane is
   unchanged by both cures, and its final DEF is the same file as before
   them.

7. The 1.4 GHz levels: clones at commits b270b20 and 86fb6dd each rebuilt
   both levels and the kit update's ECO of both (``make final kit-eco``), and
   all four final DEFs were byte for byte release 1.2's both times. Flat
   timing of the updated levels read +48.8 ps of setup, as in release 1.2.

8. CI on a clean clone of commit bfd00fc, with the grade's flow as a third
   list beside the 1.4 GHz flow and the source checks, passed in 27.7
   minutes (1,651 s for ``make ci``) at low priority beside other runs. Its
   grade reached the same flat timing as the first build (+13.5 ps and
   +9.6 ps).

Whole sign-off of the grade
---------------------------

Both levels of the grade were signed off whole, each once, on the layouts of
commit 86fb6dd, with ``--record``, so their figures are now in
``runs/signoff.csv`` (the command compared none, having no earlier row):

.. code-block:: text

   SIGNOFF PASS rast_lane_1500: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN lorcha_rast_1500 (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, faults, record
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)

The lane took 20 minutes and the top 72 minutes at 8 jobs. The top's mutant
draw and verdicts are those of ``lorcha_rast`` in release 1.2, mutant for
mutant, with the same six survivors; only the run that first caught some of
the others differs. The lane's first whole run, on the first build, gave the
same figures and failed only ``record``, as described above.

Project checks on the same layouts: flat timing met in both modes (setup
+12.2 ps at SS and hold +9.6 ps at FF in functional mode, setup +261.2 ps in
shift), no banned instance at either level, both final netlists proved
equal to their RTL, the four-state reset simulation and the shift through
all 84 chains passed, and the floorplan and bump checks passed. The
design-rule headroom (``make headroom-1500``) finds no net within 10% of a
limit at either level; the top's worst signal-net slew is 194.1 ps at SS,
against 231.7 ps for release 1.2's updated top, and the check that the
extraction belongs to the database passed on both levels (37,991 and 82,132
nets annotated).

================================  ===========  ===========  ===========  ===========
Figure (sign-off unless named)    lane 1.5     lane 1.2     top 1.5      top 1.2
                                  GHz          updated      GHz          updated
================================  ===========  ===========  ===========  ===========
clock period                      666 ps       714 ps       666 ps       714 ps
setup slack at SS, alone          +34.5 ps     +55.0 ps     +10.9 ps     +55.1 ps
hold slack at FF, alone           +10.4 ps     +10.6 ps     +12.1 ps     +13.4 ps
flat setup at SS, flat hold at    n/a          n/a          +12.2 ps,    +48.8 ps,
FF (make flat)                                              +9.6 ps      +11.6 ps
SLVT share (route stage)          4.8%         6.5%         5.2%         5.3%
placed cells                      74,754       73,445       36,926       35,947
hold buffers                      2,010        1,854        1,774        1,901
repeaters and slew buffers        4,705        4,501        8,935        7,861
clock tree cells                  534          560          1,008        979
``clk`` insertion, SS/TT/FF       291/219/     285/211/     534/405/     494/373/
                                  178 ps       169 ps       332 ps       303 ps
``ring_clk`` insertion at SS      145 ps       225 ps       472 ps       537 ps
clock-pin slew at TT              32.7 ps      37.5 ps      36.9 ps      34.1 ps
port skew                         4.8 ps       4.6 ps       27.2 ps      16.3 ps
global-route overflow (edges)     0            0            18           32
power at TT, workload             112.9 mW     105.9 mW     509.5 mW     477.2 mW
static IR drop                    0.484%       0.45%        2.29%        2.15%
cell area                         11,611.7     11,528.5     6,028.5 um2  5,941.6 um2
                                  um2          um2
================================  ===========  ===========  ===========  ===========

Hold buffers, repeaters and clock-tree cells are counted by
``scripts/added_cells.py`` on the final DEFs; the release 1.2 columns are
release 1.2's updated layouts. The SRAMs' powers in the grade's limits are
scaled by frequency, so power and IR drop rise by about the clock's 7%. The
top's port skew, 27.2 ps, is the nearest of its figures to a limit (30 ps).
Its setup slack alone is 10.9 ps at sign-off and 4.8 ps by the flow's own
extraction, against the flow's aim of 10 ps.

Review items
------------

* The headroom report now fails when its extraction is not the database's:
  it checks the design name, every net, instance, port and pin connection
  of the file against the database, that every connected signal net is
  annotated, and the timer's own annotation report. It was seen failing on
  release 1.2's top with its routed (stale) extraction, with the lane's
  extraction, with a cut file, and with nets removed or renamed, and
  passing on the right pairs (37,001 and 79,989 nets annotated on release
  1.2's levels). It does not compare values, so an extraction of the same
  netlist at another corner or an earlier routing of the same layout
  passes.
* The router's warning on slow edges among hardened blocks counts pins
  whose own edge is over 71.263 ps, not neighbours' edges, and says nothing
  of timing windows. It appeared 18,112 to 18,244 times in the grade's top.
  No sign-off check judges crosstalk; the specification's timing plan says
  so and what bounds it. A probe outside the project's scripts re-timed
  release 1.2's updated layouts with every coupling capacitance scaled:
  setup at SS stayed met at 1.5 times (+29.0 ps top, +35.3 ps lane) and was
  missed at twice (-39.3 ps top, -60.8 ps lane). These are bounds, not an
  analysis, and the grade was not probed so.
* The grade's flat output reference is measured by the flow on the grade's
  own database (``measure_flat_output_reference``): 501.1 ps after the tree
  and 518.8 ps on the global routes, against 485.1 ps in flat timing of the
  final layout. On release 1.2's tree it reads 453.3 ps, so it moved with
  the tree by 47.8 ps where flat timing's final reference moved by 46.1 ps.
  The 1.4 GHz flow keeps its 429 and 442 ps.

Not done and weaknesses
-----------------------

* This record's sign-off runs were made on the layouts of commit 86fb6dd,
  not from one clean clone with the 1.4 GHz configurations; release 1.3
  did that (``release-1.3.rst``), with the same layouts byte for byte.
* The grade's top meets setup alone by 10.9 ps and flat by 12.2 ps, and its
  hold at FF by 9.6 ps flat. The estimates on the global routes read the
  drive-code outputs 50 to 60 ps short of what they end at, so the route
  stage's judgement of those outputs is loose.
* The measured flat reference is taken on estimated wires, 16 to 34 ps later
  than on the routed layout, which times the outputs more leniently during
  repair than flat timing does at the end.
* The hold padding on the trapezoid inputs and the setup of the same paths
  leave a window of about 17 ps at the top (setup +4.8 ps by the flow's own
  extraction, hold +12.3 ps).
