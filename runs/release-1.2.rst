Release 1.2
===========

Release 1.2 is commit dbf5c91. Against release 1.1 (commit 5f721d9) it
changes how the flow and the kit update's ECO keep design rules, and how the
top's repairs time its core-clock outputs. The RTL is frozen at 12191cb, the
testbench, its models and its cases are locked as in release 1.0, and the
lane's layouts on both kits are byte for byte release 1.1's (and so release
1.0's):

* the clock-tree stage repairs design rules after its timing repairs, and
  the global-route stage does the same after its own, each with 33% of every
  limit in hand on the estimated wires (``flow/design_rules.tcl``);
* the kit update's ECO repairs slew, capacitance and fanout on the updated
  extraction before it repairs timing, with 10% in hand, by sizing and
  buffering only, legalizes the new cells in place and routes again the nets
  that they touch; its setup repair takes out no buffers, and the stage stops
  if any pin is left over a limit;
* the top's repairs, and the ECO's, time the drive-code outputs and
  ``trap_ready`` from flat timing's reference arrival (429 ps at SS, 442 ps
  on the updated kit) with no common-path credit (``flow/flat_outputs.tcl``);
* ``make headroom`` and ``make headroom-kit`` report, for each level, the
  nets nearest their slew, capacitance and fanout limits at SS in both modes.

The cause of release 1.1's slew miss
------------------------------------

Release 1.1's updated top failed sign-off's electrical check on one net:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed        (lorcha_rast_kit)
           fail slew/func/SS: 2 pins over; worst output428/A 0.3319 ns (at most 0.32), u_lane2/scan_out[17] 0.3317 ns (at most 0.32)
           fail slew/shift/SS: the same two pins

The net, ``net428``, runs from lane 2's ``scan_out[17]`` pin, at (483.6,
97.2) um, to ``output428``, the BUFx2 port buffer of ``scan_out[65]``, at
(484.1, 30.1) um; the port itself is on the south edge at (484.7, 0.0) um.
The lane drives the pin from its own scan-out buffer at the end of its chain,
whose net inside the lane reads 145.4 ps at the pin (157.3 ps on the updated
kit). Each stage's database of release 1.1, read with the flow's timer at SS
(``scripts/headroom.tcl``, and a probe of the net for its loads):

===============================  =========================================  ===========  ==========
Stage (release 1.1)              The net                                    Length       Slew at SS
===============================  =========================================  ===========  ==========
placement, estimate              pin to ``load_slew10581``, a slew buffer   28 um        254.1 ps
                                 that placement's ``repair_design`` put at  (pin box)
                                 (483.5, 69.0) um
after the tree, estimate         pin to ``output428``: the tree stage's     67.6 um      327.3 ps
                                 setup repair, which took out 1,238         (pin box)
                                 buffers, took it out
routed, installed kit            the same, 66.8 um of it on M7              67.8 um      301.5 ps
                                                                                         (sign-off
                                                                                         302.4 ps)
routed, updated kit              the same                                   67.8 um      330.8 ps
                                                                                         (sign-off
                                                                                         331.9 ps)
===============================  =========================================  ===========  ==========

Placement repairs design rules against the flow's 150 ps; that repair held
the net to one buffer 28 um away. Every later stage repaired timing only. The
tree stage's setup repair took out 1,238 buffers and the repair on the
global routes 122 more, without looking at the slew of the nets that they
lengthened, and no stage repaired design rules after them. The net came out
of the tree stage already over the limit on the estimate; routing read it
8% lower, under the limit by 18.5 ps, and the updated kit's 10% more wire
capacitance took it over by 11.9 ps. The kit update's ECO repaired setup and
hold only. Lane 0's ``scan_out[17]`` net, the same shape 52.9 um long, read
284.3 ps routed and 312.0 ps on the updated kit, 8 ps under the limit.

Headroom before
---------------

``scripts/headroom.tcl`` (the make targets ``headroom`` and
``headroom-kit``) reads a final database with its SS extraction and reports,
for each mode at SS, the signal nets with a limit, how many are over it, how
many stand within 5% of it and how many within 5% to 10%, and the ten worst
with driver, length and layers. A net counts by its worst pin. Clock-tree
pins are left out: the tree is held to its own slew limit and sign-off's
clock checks judge it. On release 1.1's layouts, functional and shift modes
alike:

=================  ===========  =====  =======  ========  ===============================================
Level, kit         Nets with a  Over   Within   Within    Worst slew (limit 320 ps)
                   slew limit          5%       5-10%
=================  ===========  =====  =======  ========  ===============================================
lane, installed    79,643       0      0        0         178.8 ps, a 63.2 um scan link in ``u_render``
lane, updated      80,731       0      0        0         191.5 ps, a 60.5 um scan link in ``u_buffer``
top, installed     35,918       0      0        1         301.5 ps, ``net428`` (above)
top, updated       35,927       1      1        0         330.8 ps, ``net428``; then 312.0 ps, ``net392``
=================  ===========  =====  =======  ========  ===============================================

Capacitance limits: the timer finds one on one net per level, an AOI21x1
output, at 25% to 54% of its 23.04 fF, on both kits. No fanout limit is set
in the libraries or the constraints. Both lane columns equal release 1.0's,
since the lane's layouts are the same.

The margin
----------

On release 1.1's top, the nets that the tree stage estimated over 150 ps of
slew (71 of them) read up to 1.347 times that once routed and extracted
(median 0.893); the worst, ``g_column[0].u_queue._0369_``, a 62 um
scan link, went from 154.7 to 208.5 ps. The updated kit read 1.091 times the
installed kit's extraction at the median and 1.103 at worst on the top's
nets over 150 ps (1.161 in the lane). A net at 1 / (1.347 x 1.103) = 67% of
its limit on the estimate therefore still meets it routed on the updated
kit: the tree and global-route stages keep 33% in hand. The ECO repairs on
the extraction of the routed database, which read 0.3% under sign-off's on
``net428`` on both kits; its 10% covers that and the wires of the nets that
it makes, which stay estimated until they are routed. The lane's nets stood
at 56% of the limit or less (60% on the updated kit), so the lane does not
need the repair: its stages call it, find no signal net within the margin,
and change nothing, and its layouts stay release 1.1's.

Trials
------

The flow trials ran ``make final kit-eco flat THREADS=8`` in a copy of
release 1.1's build, in which synthesis, floorplan and placement came out
byte for byte the same, as did every layout of the lane; the ECO alone ran
its stage script by hand on release 1.1's layouts.

ECO alone, on release 1.1's layouts. The new ECO script on release 1.1's
top found 4 pins within 10% of a limit, 2 of them over, and added 7 buffers
(3 BUFx2, 4 BUFx3) on 7 nets, resized none and routed 16 nets again, with no
router violation. The worst slew then read 236.0 ps, and the flow's setup
and hold (+46.4 and +13.5 ps) did not change. Run again with
``ECO_DESIGN_RULE_REPAIR=0``, which skips the repair, the stage stopped as it
should, with its own error: "2 pins over a slew, capacitance or fanout limit
after the ECO (reports/eco_headroom.txt)".

First flow trial, design rules alone. The tree stage's repair added 9
buffers and resized 7 cells, the global route's 41 buffers and 24 cells
(its setup repair had taken out buffers again), the ECO then found nothing
to repair on either level, and no net of the updated top stood within 10%
of a limit.
The top alone read +57.3 ps of setup and +13.5 ps of hold, but flat timing
fell to +34.1 ps (release 1.1: +51.4) and +25.5 ps on the updated kit
(+44.5). The worst flat path, to ``dc_code[41]``, counts its budget from the
register nearest the mean arrival over both levels; that register now stood
in lane 2, not lane 0, and shared less clock path with the drive map in
column 1, so flat timing on the updated kit credited 9.7 ps of common path
instead of 20.6 ps.
The data path also came out 4.1 ps slower on the reworked placement, which
the top alone, counting from its own register, does not see.

Second flow trial, the release's flow. With the drive-code outputs and
``trap_ready`` timed from flat timing's reference and no credit in the
repairs, the tree stage brought them from -54.5 to +12.7 ps on the
estimate, and the global-route stage from -26.3 to -17.1 ps, on the way to
+42.6 ps on the updated kit's extraction. Flat timing then read +54.7 and
+11.4 ps, and +48.8 and +11.6 ps on the updated kit, with the top alone at
+54.7 and +13.5 ps in the flow; this is the flow of the release commit.

The run
-------

The release commit was cloned to a new folder with no ``build/``, and run as

.. code-block:: text

   make signoff handoff handoff-kit THREADS=8 SIGNOFF_RECORD=--record

It started at 20:11 UTC and ended at 22:59 with exit 0, after 167 minutes.
A first start at 19:22, on commit 3587382, was stopped by hand during the
top's sign-off: its ``make headroom`` step would have read the top's SS
extraction before any step had written it (the timing-view steps write
it), and commit dbf5c91 makes the headroom targets wait for those steps.
Nothing of that first start is used here.

=============================================  ==========================  ==========
Step                                           Result                      Minutes
=============================================  ==========================  ==========
lane, synthesis to GDS and timing views        built, release 1.1's        3
lane, whole sign-off                           SIGNOFF PASS                17
top, synthesis to GDS with the port ECO        built                       3
top, whole sign-off                            SIGNOFF OPEN (mutants)      59
flat timing, four-state, scan shift, checks,   pass                        2
headroom with the top's timing views
kit update, kit derivation and ECO of both,    pass, 0 banned cells left   5
headroom of the updated levels
updated lane, whole sign-off                   SIGNOFF PASS                18
updated top, whole sign-off                    SIGNOFF OPEN (mutants)      61
hand-off views of both kits                    built                       1
=============================================  ==========================  ==========

Minutes come from the times of each step's last output file.

Headroom after
--------------

``make headroom`` and ``make headroom-kit`` in the release run, functional
and shift modes alike:

=================  ===========  =====  =======  ========  ===============================================
Level, kit         Nets with a  Over   Within   Within    Worst slew (limit 320 ps)
                   slew limit          5%       5-10%
=================  ===========  =====  =======  ========  ===============================================
lane, installed    79,643       0      0        0         178.8 ps, as in release 1.1
lane, updated      80,731       0      0        0         191.5 ps, as in release 1.1
top, installed     36,150       0      0        0         211.0 ps, lane 0's ``scan_out[17]`` to a slew
                                                          buffer 5.4 um away
top, updated       36,162       0      0        0         231.7 ps, the same net
=================  ===========  =====  =======  ========  ===============================================

The top's capacitance limit stands on one AOI21x1 output in a drive map, at
59% of its 23.04 fF (65% on the updated kit). Sign-off's own slew report
agrees: its worst pin on the updated top is ``u_lane1/scan_out[17]`` at 231.6 ps.

Cells that the repairs added in the release run:

==========================  ===================================================  =====================
Level, step                 Design-rule repair                                   Pins within margin
==========================  ===================================================  =====================
lane, after the tree        none (repair run, nothing changed)                   2, the clock ports
                                                                                 ``clk`` and ``ring_clk``
                                                                                 at 40.8 and 39.6 ps
                                                                                 against the tree's own
                                                                                 50 ps
lane, global routes         not run                                              0
lane, kit update's ECO      none                                                 0
top, after the tree         9 buffers (4 BUFx2, 5 BUFx3), 6 cells resized        12 before, 0 after
top, global routes          none: the timing repair there left no pin within     29 before the timing
                            the margin                                           repair, 0 after it
top, kit update's ECO       none                                                 0
==========================  ===================================================  =====================

The check at the end of the kit update's ECO found no pin over a limit at
either level (``pins_over_limits 0``).

Before routing in detail
------------------------

The top at the tree and global-route stages on both kits, from the stages'
own reports on the installed kit and from ``scripts/headroom.tcl`` on the
updated one (its kit's wire values on the placement estimate, and a global
route made anew on the routed netlist), setup at SS:

==============================  ==============  ==============  ==========================
Stage, kit                      Release 1.1     Release 1.2     Worst slew, release 1.2
==============================  ==============  ==============  ==========================
tree, installed                 +25.2 ps        +15.3 ps        214.3 ps
tree, updated                   +11.2 ps        -4.2 ps         235.3 ps
global route, installed         +46.9 ps        +46.1 ps        213.2 ps
(after its repair)
global route, updated (anew)    +10.7 ps        +26.5 ps        234.2 ps
overflowed gcell edges          34              32
==============================  ==============  ==============  ==========================

No net stood over a limit at SS at either stage on either kit, and none
within 10% of one (release 1.1: ``net428`` over at the tree stage, 327.3 ps
installed and 359.2 ps updated). The tree stage's setup is worse, on the
write path into queue SRAM 3 (see the open items below); from the global
routes on, the top is ahead of release 1.1's.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS rast_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN lorcha_rast (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS rast_lane_kit: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN lorcha_rast_kit (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, faults, record

   OPEN  mutants      1 of 2 items passed                   (top, both kits)
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
   flat.setup_ss_func                                 54.7  pass
   flat.hold_ff_func                                  11.4  pass
   flat_kit.setup_ss_func                             48.8  pass
   flat_kit.hold_ff_func                              11.6  pass
   four-state: PASS 28838 samples, 25 words sent, codes per lane 1019 1484 1030 503, 7 ring words returned
   scan: PASS 84 chains, 166 to 915 flops, a pattern of 1115 bits each
   banned cells: PASS

The updated top passes its electrical check, which release 1.1's failed:
sign-off's worst slew pin is ``u_lane1/scan_out[17]`` at 231.6 ps against
320 ps (release 1.1: ``output428/A`` at 331.9 ps). The kit update's ECO
swapped 12 cells and routed 65 nets again; its design-rule repair found no
pin within 10% of a limit, and its timing repair had nothing to mend. Setup
and hold of the updated top met at every corner and mode (+55.1 ps at SS,
+13.4 ps of hold). The lane passes on both kits, and the top is open on the
mutant check alone on both kits.

The "record" check did not apply, because each whole run wrote its figures
to ``signoff.csv`` (``--record``), and the frozen check applies only to the
updated levels.

Figures
-------

==========================================  ============  ============  ============  ============
Figure                                      lane          top           lane, kit     top, kit
==========================================  ============  ============  ============  ============
setup slack at SS (ps)                      +85.0         +60.6         +55.0         +55.1
hold slack, worst corner and mode (ps)      +9.0          +13.0         +10.6         +13.4
static IR drop                              0.45%         2.14%         0.45%         2.15%
power at TT, workload (mW)                  105.6         475.7         105.9         477.2
clock-pin slew at TT (ps)                   36.8          33.3          37.5          34.1
clock insertion, slowest clock at SS (ps)   276.8         521.2         284.6         537.0
cells, synthesized                          65,660        24,626        65,660        24,626
cells, placed (no tap, end or fill)         72,357        35,935        73,445        35,947
cell area (um2)                             11,480.5      5,941.0       11,528.5      5,941.6
utilization                                 68.9%         63.0%         69.0%         63.0%
die area (um2)                              26,169.6      186,922.7     26,169.6      186,922.7
DRC and router violations                   0             0             0             0
lines and branches covered                  99.8%, 99.3%  99.5%, 98.5%  99.8%, 99.3%  99.5%, 98.5%
mutants, all and control                    26/30, 19/20  24/30, 18/20  26/30, 19/20  24/30, 18/20
==========================================  ============  ============  ============  ============

The lane's figures on both kits equal release 1.1's, since its layouts are
the same. The kit update swapped 1,088 cells in the lane and 12 at the top
(9 OAI22x1, 1 AOI22x1, 2 AOI211x1) and left none banned. The four-state
simulation, the scan shift through all 84 chains, the floorplan and
banned-cell checks and the routed-figure checks passed as in release 1.1.

Top, release 1.1 against release 1.2
------------------------------------

Figures of the top alone come from the release runs, the cell kinds from
``scripts/added_cells.py`` and the hold buffers from
``scripts/hold_groups.py`` on each final DEF, the insertion from sign-off's
timing of each corner, the overflow from the route stage and the worst
slews from ``make headroom`` and ``make headroom-kit`` (release 1.1's from
``scripts/headroom.tcl`` on its final layouts).

=================================================  ================  ================
Figure                                             Release 1.1       Release 1.2
=================================================  ================  ================
cells placed, tap, end and fill excluded           35,704            35,935
hold buffers, all                                  1,835             1,901
  ``trap_*`` into the input registers              233               222
  lane ``lvl_*`` outputs into the drive maps       419               413
  ``ring_in_*``                                    252               265
  other input ports                                73                80
  SRAM write data and address pins                 286               290
  scan inputs (SI)                                 131               142
  other register D pins                            431               478
  other pins                                       10                11
functional hold buffers (added-cell kinds)         1,634             1,689
clock tree cells                                   979               979
repeaters and slew buffers                         7,708             7,861
port buffers                                       402               400
logic rebuilt in repair                            45                79
``clk`` insertion at SS, mean (sign-off)           481.3 ps          480.7 ps
``ring_clk`` insertion at SS, mean (sign-off)      519.3 ps          521.2 ps
global route, edges over capacity                  34                32
worst signal-net slew at SS, installed kit         301.5 ps          211.0 ps
worst signal-net slew at SS, updated kit           330.8 ps          231.7 ps
setup at SS, top alone                             +61.1 ps          +60.6 ps
hold, top alone                                    +12.9 ps          +13.0 ps
setup at SS, flat                                  +51.4 ps          +54.7 ps
hold at FF, flat                                   +11.4 ps          +11.4 ps
setup at SS, updated top                           +57.1 ps          +55.1 ps
hold, updated top                                  +13.3 ps          +13.4 ps
setup at SS, flat, updated kit                     +44.5 ps          +48.8 ps
hold at FF, flat, updated kit                      +11.6 ps          +11.6 ps
power at TT, top with its lanes                    475.7 mW          475.7 mW
power at TT, updated top with its lanes            477.2 mW          477.2 mW
cell area                                          5,924.0 um2       5,941.0 um2
wire length                                        804,099 um        800,650 um
=================================================  ================  ================

The slew miss is gone with 27.6% of the limit to spare on the updated top,
and flat setup rose by 3.3 ps on the installed kit and 4.3 ps on the updated
one, since the top's repairs now time the drive-code outputs as flat timing
does. The changes cost 231 placed cells (0.6%) and 17.0 um2 of cell area:
153 more repeaters and slew buffers (the tree stage's 9 slew buffers among
them), 66 more hold buffers and 34 more cells of rebuilt logic, less 21
synthesized cells that the repairs took out. The first flow trial, with the
design-rule repairs alone, placed 35,747 cells, so 188 of the 231 came with
the outputs timed as flat.

Two figures are worse than release 1.1's. The top's own setup slack fell by
0.5 ps, to +60.6 ps, on an input-stage carry chain from
``u_input.left_pair_low[2]`` to ``u_input.left_rows[20]`` that ends in a hold
buffer (28.8 ps at SS); release 1.1's worst path was another input-stage
path (``u_input.right_shifted[0]`` to ``u_input.right_bottom[27]``, +61.1 ps),
and both stand 30 ps above the 30 ps reserve for the kit update. The
``ring_clk`` insertion rose by 1.9 ps with the placement around its tree,
which the builder made anew. The updated top's setup fell by 2.0 ps against
release 1.1's, to +55.1 ps, on the same input-stage carry chain, which the
updated kit's wire capacitance slows by 5.5 ps; its hold rose from +13.3 to
+13.4 ps.


Pictures
--------

.. list-table::
   :header-rows: 1

   * - Release 1.1
     - Release 1.2
   * - .. image:: img/lorcha_rast_release_1.1.png
     - .. image:: img/lorcha_rast_release_1.2.png
   * - .. image:: img/congestion_release_1.1.png
     - .. image:: img/congestion_release_1.2.png

The layout pictures come from ``make images`` on each release's final
layout, release 1.2's from the second flow trial's build, whose final
layouts are byte for byte the release run's. The congestion maps come from
``make congestion`` on each release's tree-stage database (24 overflowed
gcell edges on release 1.2's), with horizontal gcell edges over capacity in
orange to red and vertical ones in violet, the lanes grey, the queue SRAMs
blue and the drive-map regions framed green.

Open items
----------

===========================  ===============================  ======================================================
Item                         Figure                           Reason
===========================  ===============================  ======================================================
``lorcha_rast:mutants``      24 of 30 caught over all         the six survivors change no output of the top in any
                             modules (26 needed), 18 of 20    cycle of the testbench, five are proved unreachable
                             in control                       under the specification's input rules by
                                                              ``make formal``, which the sign-off command does not
                                                              count, and the two ``lane_buffer`` ``request_read``
                                                              mutants have no proof (``mutants.rst``)
``lorcha_rast_kit:mutants``  the same                         the kit update changes no RTL
===========================  ===============================  ======================================================

Weaknesses found on the way and left as they are:

* ``scripts/headroom.tcl`` does not check that the extraction that it reads
  belongs to the database. Run by hand on a build whose top had not yet
  written its timing views, it read release 1.1's extraction against the
  new layout and reported nonsense (a lane pin at 331 ps on a 4.9 um wire).
  The make targets now wait for the views, which write the extraction.
* The headroom figures count a net by its worst pin and leave out the
  clock trees' pins, which sign-off's clock checks judge.
* The tree stage reads the top's setup at +15.3 ps on the estimate, against
  +25.2 ps in release 1.1, on the write path from ``g_column[3].u_clip`` into
  queue SRAM 3 (+37.9 ps there in release 1.1): its repair spent its moves on
  the outputs timed as flat. The repair on the global routes brings the top
  to +46.1 ps (release 1.1: +46.9 ps), and the routed top is ahead of
  release 1.1's.
* The flat output reference is a figure in the settings, re-derived by hand
  from flat timing, not measured by the stage that uses it.
