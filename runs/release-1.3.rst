Release 1.3
===========

Release 1.3 is commit 4f36e5e. It holds two products built from one
commit:

* the 1.4 GHz block of release 1.2, unchanged: the RTL frozen at 12191cb,
  the testbench, its models and its cases locked, and the final layouts of
  both levels on both kits byte for byte release 1.2's;
* the 1.5 GHz grade, ``rast_lane_1500`` and ``lorcha_rast_1500``, the same
  RTL and testbench built at a ``clk`` period of 666 ps on the updated kit
  from synthesis on, with no banned cell and with release 1.2's outline,
  ports, pin shapes, pin order and macro placements.

The grade's budgets are in the specification's timing plan (section "1.5
GHz grade"), and the run record *1.5 GHz grade* gives its trial and its
decisions at length. This record gives the trial by path group with what
closed each group, every run that decided something, the release run, and
the grade against release 1.2's updated kit.

Changes against release 1.2 (commit dbf5c91):

* ``constraints/grades.toml`` holds the grade's period, and
  ``constraints/grade.tcl`` gives it to both levels' SDCs in both modes when
  ``GRADE`` names a grade; the 1.4 GHz SDCs keep 714 ps;
* ``scripts/grade_designs.py`` writes the grade's design descriptions, and
  with them the testbench's period, from the same file;
* sign-off configurations ``rast_lane_1500`` and ``lorcha_rast_1500`` with
  the locked limits of the same names and a frozen table (ports, pins, pin
  order, outline) against the 1.4 GHz final layouts; the modes and the
  lane's period-bound port budget moved from the common configuration files
  into each level's own, the 1.4 GHz ones unchanged in content;
* flow steps that apply to the grade alone: the updated kit's banned cells
  unused from synthesis on, a setup aim of 10 ps with no reserve for a kit
  update, 26% of each design-rule limit in hand, the lane's scan-out buffers
  held through placement, the top's flat output reference measured on its
  own database, clock-pin slew repair by a buffer halfway along the wire and
  at each SRAM clock pin, and setup repair on the global routes that goes on
  to the ends within reach;
* ``scripts/headroom.tcl`` stops when the extraction that it reads does not
  belong to the database;
* make targets for the grade, ``make signoff`` ending with the grade, and a
  third list of CI steps with the grade's flow.

The 1.4 GHz flow's steps take the same inputs as in release 1.2 wherever
they touch a layout, so its layouts did not move (below).

Trial by path group
-------------------

Both levels were synthesized at 666 ps on the updated kit with its 180
banned cells unused and placed with the flow's placement repair, which
brings in SLVT by slack within a 23% share. ``scripts/path_groups.tcl`` read
the worst setup path of each group of the timing plan at SS with scan
flip-flops, clock gates, OCV and uncertainty in, in the functional mode, at
placement (ideal clocks) and on a global route made anew on the tree
stage's database. The shift mode's worst path was 520 ps or more at both
levels at both stages. The trial ran on the scripts of commit b270b20.

=============================  ==========  ============  ==================================================
Lane group                     Placement   Global route  What closed it
=============================  ==========  ============  ==================================================
in-row error loop              +51.5 ps    +31.4 ps      met at placement by the placement repair, Vt by
                                                         slack and sizing (3.3% of cells in SLVT)
multipliers                    +53.9 ps    +25.6 ps      the same
spot rendering                 +53.1 ps    +22.1 ps      the same
SRAM reads                     +231.6 ps   +256.0 ps     no repair needed
lane input ports               +140.9 ps   +98.0 ps      no repair needed
lane output ports              +84.4 ps    +74.0 ps      no repair needed
clock-gate enables             +292.2 ps   +73.6 ps      no repair needed
worst of all                   +51.5 ps    -1.2 ps       an SRAM write-data pin in ``u_buffer``; the route
                                                         stage's setup repair on the global routes, by
                                                         sizing and buffering
=============================  ==========  ============  ==================================================

=============================  ==========  ============  ==================================================
Top group                      Placement   Global route  What closed it
=============================  ==========  ============  ==================================================
trapezoid input stage          +113.3 ps   +18.2 ps      met; its hold padding later took the inputs to
                                                         -7.8 ps on the global routes, closed by letting
                                                         setup repair go on past the drive-code outputs
                                                         (run 5 below)
input stage registers          +43.2 ps    +7.5 ps       met
broadcast along the strip      +59.4 ps    -0.5 ps       the route stage's setup repair on the global
                                                         routes
SRAM reads                     +209.0 ps   +235.5 ps     no repair needed
drive-code outputs             +28.0 ps    +16.5 ps      timed from the flat reference measured on the
                                                         grade's own database (run 2 below)
lane ports, into the lanes     +230.2 ps   +149.6 ps     no repair needed
lane ports, out of the lanes   +99.6 ps    +76.8 ps      no repair needed
clock-gate enables             +198.0 ps   +26.9 ps      no repair needed
worst of all                   -912.8 ps   -10.3 ps      at placement a 440 um path from column 3's drive
                                                         map to ``u_calib``, whose last buffer placement's
                                                         repair had put back beside its driver: the tree
                                                         stage's repair rebuilt the chain. On the global
                                                         routes the queue write path into column 2's SRAM:
                                                         the route stage's repair there
=============================  ==========  ============  ==================================================

No group needed a change of Vt plan, floorplan or macro placement. The lane
routed at +31.6 ps of setup and +8.5 ps of hold by the flow's own
extraction with 4.8% of its cells in SLVT, and the top at +4.8 ps and
+12.3 ps with 5.2%. No macro was moved: the SRAMs and lanes stand where
release 1.2 has them, and the grade's final DEFs hold release 1.2's PINS
sections, die areas and macro placements byte for byte.

Runs that decided something
---------------------------

The run record *1.5 GHz grade* gives each of these at length.

=====  ===========================================  ===========================================================
Run    What ran                                     What it decided
=====  ===========================================  ===========================================================
1      the grade's lane, first flow                 stopped at the tree stage: placement's repair had taken
                                                    out ``scan_out_buffer_16``; the grade's lane now holds its
                                                    scan-out buffers through placement
2      the flat output reference, first by sums on  gave 472.8 ps where flat timing reads 427.0 ps on release
       the top's database, then by a flat session   1.2's final layouts; the flat session measures as flat
       of the top as it stands with the final lane  timing does, 453.3 ps on release 1.2's tree and 501.1 ps
                                                    on the grade's
3      the grade's first whole build (b270b20) and  flat timing met (+13.5 ps, +9.6 ps); the lane's whole
       its sign-off                                 sign-off passed all but the record check, which had no
                                                    row yet; the top's partial sign-off failed the clock
                                                    check, one pin at 68.5 ps of slew at TT against 60 ps
4      the tree stage's clock pins on the updated   131 pins over the flow's 55 ps at SS (3 in release 1.2);
       kit                                          a copy of the leaf driver for each overloaded the leaves;
                                                    the release run started at 00:21 on commit bfd00fc was
                                                    stopped at 00:34
5      five trials of the clock-pin cure, judged    a small buffer halfway along each register clock wire
       at the tree stage and on the routed clock    over the threshold and the SRAM clock buffer at each SRAM
       report                                       clock pin's shape cured the pins (43.0 ps at TT); the
                                                    builder's slew target at 40 ps cost 52.7 ps of setup and
                                                    was dropped; the last trial missed setup by 2.2 ps on
                                                    ``trap_data[74]``, which the repair option of run 6 closed
6      the build with both cures (86fb6dd)          top alone +4.8 ps and +12.3 ps by the flow's extraction,
                                                    flat +12.2 ps and +9.6 ps, worst clock pin 46.8 ps at TT
7      the 1.4 GHz levels rebuilt from b270b20 and  all four final DEFs byte for byte release 1.2's both
       86fb6dd (``make final kit-eco``)             times
8      CI on clean clones of bfd00fc, 86fb6dd and   passed in 27.7, 28.2 and 27.5 minutes; the last rebuilt
       da09a55                                      all six final DEFs byte for byte
9      whole sign-off of both grade levels on the   ``rast_lane_1500`` SIGNOFF PASS, ``lorcha_rast_1500``
       layouts of 86fb6dd                           SIGNOFF OPEN on the mutant check alone; their figures
                                                    were the first rows of the grade in ``signoff.csv``
10     the release run of 4f36e5e                   below
=====  ===========================================  ===========================================================

The release run
---------------

The release commit was cloned to a new folder with no ``build/`` and run
as

.. code-block:: text

   make signoff handoff handoff-kit handoff-1500 THREADS=8 SIGNOFF_RECORD=--record

It started at 04:25 UTC and ended at 09:54 with exit 0, after 329 minutes.
Minutes come from the times of each step's last output file.

==============================================  ========================================  =======
Step                                            Result                                    Minutes
==============================================  ========================================  =======
lane, synthesis to GDS and timing views         built, release 1.2's                      4
lane, whole sign-off                            SIGNOFF PASS                              22
top, synthesis to GDS with the port ECO         built, release 1.2's                      4
top, whole sign-off                             SIGNOFF OPEN (mutants)                    80
flat timing, four-state, scan shift, checks,    pass                                      2
headroom with the top's timing views
kit update, kit derivation and ECO of both,     pass, 0 banned cells left, release 1.2's  7
headroom of the updated levels
updated lane, whole sign-off                    SIGNOFF PASS                              25
updated top, whole sign-off                     SIGNOFF OPEN (mutants)                    79
grade lane, synthesis to GDS and timing views   built, as 86fb6dd                         4
grade lane, whole sign-off                      SIGNOFF PASS                              24
grade top, synthesis to GDS with the port ECO   built, as 86fb6dd                         4
grade top, whole sign-off                       SIGNOFF OPEN (mutants)                    71
grade: flat timing, banned cells, four-state,   pass                                      2
scan shift, checks, headroom
hand-off views of all three                     built                                     0
==============================================  ========================================  =======

Layouts
-------

The SHA-256 of each final DEF of the release run against release 1.2's
release run (1.4 GHz) and the grade's build of commit 86fb6dd that was
signed off in run 9:

=======================  ========================  =======================================  =========
Final DEF                Reference                 SHA-256 (first 16 digits)                Equal
=======================  ========================  =======================================  =========
``rast_lane``            release 1.2               e9dc5d54985a5a5a                         yes
``lorcha_rast``          release 1.2               42dd1d4b715ea29a                         yes
``rast_lane``, updated   release 1.2               882dbc49c9b7c7dd                         yes
``lorcha_rast``,         release 1.2               558a1bfa6779f17b                         yes
updated
``rast_lane_1500``       commit 86fb6dd            d07c9a6fea5b5097                         yes
``lorcha_rast_1500``     commit 86fb6dd            a058e763d5efec4e                         yes
=======================  ========================  =======================================  =========

All 64 digits were compared. The 1.4 GHz block is therefore release 1.2's
on both kits, and the grade's layouts are those whose sign-off the run
record *1.5 GHz grade* gives. Each sign-off figure of the four 1.4 GHz
configurations equals release 1.2's run, the time of the RTL simulation
aside.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS rast_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN lorcha_rast (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS rast_lane_kit: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN lorcha_rast_kit (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS rast_lane_1500: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN lorcha_rast_1500 (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, faults, record

   flat.setup_ss_func                                 54.7  pass
   flat.hold_ff_func                                  11.4  pass
   flat.setup_ss_shift                               268.1  pass
   flat.hold_ff_shift                                 11.4  pass
   four-state: PASS 28838 samples, 25 words sent, codes per lane 1019 1484 1030 503, 7 ring words returned
   four-state: PASS 28838 samples, 25 words sent, codes per lane 1019 1484 1030 503, 7 ring words returned
   scan: PASS 84 chains, 166 to 915 flops, a pattern of 1115 bits each
   banned cells: PASS
   flat_kit.setup_ss_func                             48.8  pass
   flat_kit.hold_ff_func                              11.6  pass
   flat_kit.setup_ss_shift                           253.2  pass
   flat_kit.hold_ff_shift                             11.6  pass
   flat_1500.setup_ss_func                            12.2  pass
   flat_1500.hold_ff_func                              9.6  pass
   flat_1500.setup_ss_shift                          261.2  pass
   flat_1500.hold_ff_shift                             9.6  pass
   banned cells: PASS
   four-state: PASS 28838 samples, 25 words sent, codes per lane 1019 1484 1030 503, 7 ring words returned
   scan: PASS 84 chains, 166 to 915 flops, a pattern of 1115 bits each

The lines after the verdicts are the project's own checks, copied from the
run's log in its order: flat timing, the four-state reset simulation (its
summary stands twice in the log) and the shift through all 84 chains of the
1.4 GHz levels, the banned-cell check and flat timing of the updated
levels, and flat timing, the banned-cell check, the four-state simulation
and the scan shift of the grade. The lane passes
in all three configurations, and the top is open on the mutant check alone
in all three, with the same draw and the same six survivors. The frozen
check of the updated levels and of the grade held the ports, the pin
shapes and their order and the outline to release 1.2's final layouts.
``--record`` wrote each run's figures to ``signoff.csv``; since every figure
that the file holds came out as before, the file did not change, and the
record check did not apply.

The grade against release 1.2's updated kit
-------------------------------------------

Both columns of each level come from the release run: the grade's levels
and the 1.4 GHz levels after the kit update, whose layouts are release
1.2's. Hold buffers, repeaters and clock-tree cells are counted by
``scripts/added_cells.py`` on the final DEFs, the SLVT share and the
overflow by the route stage of each layout's own build, flat timing by
``make flat-kit`` and ``make flat-1500``, and the rest by sign-off.

================================  ============  ============  ============  ============
Figure                            lane,         lane,         top,          top,
                                  1.5 GHz       1.4 GHz       1.5 GHz       1.4 GHz
                                                updated                     updated
================================  ============  ============  ============  ============
clock period                      666 ps        714 ps        666 ps        714 ps
setup slack at SS, alone          +34.5 ps      +55.0 ps      +10.9 ps      +55.1 ps
hold slack, alone (worst corner)  +10.4 ps      +10.6 ps      +12.1 ps      +13.4 ps
flat setup at SS                  n/a           n/a           +12.2 ps      +48.8 ps
flat hold at FF                   n/a           n/a           +9.6 ps       +11.6 ps
SLVT share (route stage)          4.8%          6.5%          5.2%          5.3%
placed cells (no tap, end, fill)  74,754        73,445        36,926        35,947
hold buffers                      2,010         1,854         1,774         1,901
repeaters and slew buffers        4,705         4,501         8,935         7,861
clock-tree cells                  534           560           1,008         979
``clk`` insertion, SS/TT/FF       291/219/178   285/211/169   534/405/332   494/373/303
                                  ps            ps            ps            ps
``ring_clk`` insertion at SS      145 ps        225 ps        472 ps        537 ps
clock-pin slew at TT              32.7 ps       37.5 ps       36.9 ps       34.1 ps
port skew                         4.8 ps        4.6 ps        27.2 ps       16.3 ps
global-route overflow (edges)     0             0             18            32
power at TT, workload             112.9 mW      105.9 mW      509.5 mW      477.2 mW
static IR drop                    0.484%        0.452%        2.29%         2.15%
cell area                         11,611.7 um2  11,528.5 um2  6,028.5 um2   5,941.6 um2
================================  ============  ============  ============  ============

For 7% more clock, the grade gives up 20.5 ps of setup in the lane and
44.2 ps at the top alone, and 36.6 ps of flat setup; hold stays within
2 ps of the 1.4 GHz figures. It places 1,309 more cells in a lane (1.8%)
and 979 more at the top (2.7%): in the lane 156 more hold buffers and 204
more repeaters, at the top 1,074 more repeaters and slew buffers and 127
fewer hold buffers. Power rises by 6.6% in the lane and 6.8% at the top and
IR drop with it, as the SRAMs' powers in the grade's limits are scaled by
frequency. The top's ``clk`` insertion is 40 ps longer at SS, from the
clock-pin slew repair's buffers, and its port skew, 27.2 ps of 30, is the
grade's nearest figure to a limit. The ``ring_clk`` tree is shorter at both
levels. The top's global route overflows on 18 edges against 32, and
detailed routing is clean at both.

Open items
----------

============================  ===============================  ======================================================
Item                          Figure                           Reason
============================  ===============================  ======================================================
``lorcha_rast:mutants``       24 of 30 caught over all         the six survivors change no output of the top in any
                              modules (26 needed), 18 of 20    cycle of the testbench, five are proved unreachable
                              in control                       under the specification's input rules by
                                                               ``make formal``, which the sign-off command does not
                                                               count, and the two ``lane_buffer`` ``request_read``
                                                               mutants have no proof (``mutants.rst``)
``lorcha_rast_kit:mutants``   the same                         the kit update changes no RTL
``lorcha_rast_1500:mutants``  the same                         the grade has the 1.4 GHz design's RTL and bench
============================  ===============================  ======================================================

No ``signoff/pending`` row is a fault of the sign-off command, so none was
tried again.

Weaknesses found on the way and left as they are:

* Crosstalk is not analysed (the specification's timing plan says why and
  what bounds it). A probe outside the project's scripts timed each updated
  level alone at SS in the functional mode, in a session of the router's
  timer, with the sign-off runs' own SS extraction and every coupling
  capacitance counted 1, 1.5 and 2 times as it was reduced to a
  capacitance to ground. The grade's top misses at 1.5
  times, where release 1.2's updated top keeps 28.8 ps; its worst paths are
  the trapezoid inputs into ``u_input.port_word``. These are bounds, not an
  analysis with timing windows:

  ==================================  =========  =========  =========
  Setup at SS, coupling counted       1 times    1.5 times  2 times
  ==================================  =========  =========  =========
  ``rast_lane_1500``                  +34.4 ps   +32.2 ps   -11.8 ps
  ``lorcha_rast_1500``                +3.8 ps    -6.6 ps    -17.0 ps
  ``rast_lane``, updated kit          +54.3 ps   +35.3 ps   -60.9 ps
  ``lorcha_rast``, updated kit        +54.6 ps   +28.8 ps   -39.6 ps
  ==================================  =========  =========  =========

  At 1 times the probe reads the lanes as sign-off does (+34.4 against
  +34.5 ps, +54.3 against +55.0 ps) but the grade's top 7.1 ps under
  sign-off's +10.9 ps, on the same class of path (sign-off's worst is
  ``trap_data[75]`` into ``u_input.port_word[75]``); the difference was not
  traced.
* The grade's top is close at several points: setup alone +10.9 ps at
  sign-off and +4.8 ps by the flow's own extraction, port skew 27.2 of
  30 ps, flat hold +9.6 ps.
* On the global routes the grade's drive-code outputs, timed from the
  measured reference, read 50 to 60 ps short but end met, and the measured
  reference on estimated wires is 16 to 34 ps later than the routed one, so
  the route stage's judgement of those outputs is loose.
* The hold padding on the grade's trapezoid inputs and their setup leave a
  window of about 17 ps at the top by the flow's own extraction.
