Release 1.1
===========

Release 1.1 is commit 5f721d9. Against release 1.0 (commit 9a3f942) it
changes the top's layout and nothing else: the RTL is frozen at 12191cb, the
testbench and its cases are locked as released in 1.0, and the lane's
layouts are byte for byte those of release 1.0. The changes, with the trials
that decided them, are in ``top-recovery.rst``:

* a trunk of placed buffers takes ``clk`` from its port to a tap under each
  lane's clock pin, and each tap drives the lane and the top's registers
  around it (commit 07db044);
* each queue SRAM is clocked about 60 ps ahead of the registers that write
  it, from the tree net that lands it there (7d0928d, 57d35cb);
* each drive map stands in a table column beside its SRAM and a port band
  under its lane, and placement returns the scan flops to both (ffcb384);
* the input ports' ECO pads hold to 18 ps, from the flat loss of these
  layouts (023ccbf);
* the restitched chains end on no synchronizer first stage seen through an
  inverter (5f721d9).

The run
-------

The release commit was cloned to a new folder with no ``build/``, and run as

.. code-block:: text

   make signoff handoff handoff-kit THREADS=8 SIGNOFF_RECORD=--record

It started at 14:42 UTC and ended at 17:36 with exit 2, after 173 minutes, at the
whole sign-off of the updated top, which failed its electrical check (see
below). The make command stops at a failed step, so the hand-off views were
built after it from the same build with ``make handoff handoff-kit
THREADS=8``, which changed no layout.

=============================================  ==========================  ==========
Step                                           Result                      Minutes
=============================================  ==========================  ==========
lane, synthesis to GDS and timing views        built, release 1.0's        3
lane, whole sign-off                           SIGNOFF PASS                20
top, synthesis to GDS with the port ECO        built                       3
top, whole sign-off                            SIGNOFF OPEN (mutants)      63
flat timing, four-state, scan shift, checks    pass                        1
kit update, kit derivation and ECO of both     pass, 0 banned cells left   3
updated lane, whole sign-off                   SIGNOFF PASS                19
updated top, whole sign-off                    SIGNOFF FAIL (electrical),  62
                                               open (mutants)
=============================================  ==========================  ==========

Minutes come from the times of each step's last output file.

A first candidate, commit cee1623, ran the same command from 13:05. Its lane
gave SIGNOFF PASS, and its top SIGNOFF FAIL on the crossing check alone,
besides the open mutant check:

.. code-block:: text

   FAIL  crossings    6 of 7 items passed, 1728 s
         fail reset/rst_n: rst_n to u_reset.column_first[2]: stage 1 of 2
         (u_reset.column_first[2]) must feed one flip-flop of its own clock and
         nothing else, and feeds scan_out[7], u_reset.column_rst_n[2]

After the trunk, scan chain 7 was restitched to end on that synchronizer's
first stage, whose output reaches the second stage through an inverter, and
the chain-end check looked for a flop on the output's own net. Commit 5f721d9
follows the output through buffers and inverters; the first stitch keeps its
check, so the lane's layouts stay release 1.0's. The make command stopped at
that failure, so cee1623 went no further than the top's sign-off. Its top
gave setup +85.0 ps and hold +12.6 ps in that run, with every other check
passing. Its CI run passed in 22.5 minutes (``ci-cee1623.rst``).

CI
--

``.ci/run`` on a clean clone of the release commit, with CI's own PATH and
an empty home folder, passed in 23.6 minutes (1,408 s for ``make ci``) beside
the release run's sign-off of the top, and built the same final DEF of both
levels as the release run (``ci-5f721d9.rst``).

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS rast_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN lorcha_rast (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS rast_lane_kit: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL lorcha_rast_kit (not signed off): 28 passed; failed: electrical; open: mutants; not applicable: antenna, rebuilt, faults, record

   FAIL  electrical   11 of 13 items passed, 2460 s        (updated top)
           fail slew/func/SS: 2 pins over; worst output428/A 0.3319 ns (at most 0.32), u_lane2/scan_out[17] 0.3317 ns (at most 0.32)
           fail slew/shift/SS: 2 pins over; worst output428/A 0.3319 ns (at most 0.32), u_lane2/scan_out[17] 0.3317 ns (at most 0.32)
   OPEN  mutants      1 of 2 items passed                   (top, both kits)
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
   flat.setup_ss_func                                 51.4  pass
   flat.hold_ff_func                                  11.4  pass
   flat_kit.setup_ss_func                             44.5  pass
   flat_kit.hold_ff_func                              11.6  pass
   four-state: PASS 28838 samples, 25 words sent, codes per lane 1019 1484 1030 503, 7 ring words returned
   scan: PASS 84 chains, 166 to 915 flops, a pattern of 1115 bits each
   banned cells: PASS

The updated top fails on one net: lane 2's ``scan_out[17]`` to its port
buffer ``output428``, whose two ends reach 331.9 and 331.7 ps of slew at SS
against the library's 320 ps. On the installed kit the same net met the
limit, since the top passed its electrical check there, and the kit update's
10% more wire capacitance pushed it over by 12 ps. The kit update's ECO
repairs setup and hold on the new extraction but not slew. The item stands
in ``signoff/pending``. The next step is a slew repair in that ECO on the
pins over the limit, or a buffer on the lanes' scan-out nets in the top's
own flow; neither was run for this release. Setup and hold of the updated
top met at every corner and mode (+57.1 ps at SS, +13.3 ps of hold).

The "record" check did not apply, because each whole run wrote its figures
to ``signoff.csv`` (``--record``), and the frozen check applies only to the
updated levels, where it passed.

Figures
-------

==========================================  ============  ============  ============  ============
Figure                                      lane          top           lane, kit     top, kit
==========================================  ============  ============  ============  ============
setup slack at SS (ps)                      +85.0         +61.1         +55.0         +57.1   
hold slack, worst corner and mode (ps)      +9.0          +12.9         +10.6         +13.3  
static IR drop                              0.45%         2.14%         0.45%         2.15%
power at TT, workload (mW)                  105.6         475.7         105.9         477.2   
clock-pin slew at TT (ps)                   36.8          33.4          37.5          34.3   
clock insertion, slowest clock at SS (ps)   276.8         519.3         284.6         534.9 
cells, synthesized                          65,660        24,626        65,660        24,626
cells, placed (no tap, end or fill)         72,357        35,704        73,445        35,713  
cell area (um2)                             11,480.5      5,924.0       11,528.5      5,924.5
utilization                                 68.9%         63.0%         69.0%         63.0%  
die area (um2)                              26,169.6      186,922.7     26,169.6      186,922.7
DRC and router violations                   0             0             0             0
lines and branches covered                  99.8%, 99.3%  99.5%, 98.5%  99.8%, 99.3%  99.5%, 98.5%
mutants, all and control                    26/30, 19/20  24/30, 18/20  26/30, 19/20  24/30, 18/20
==========================================  ============  ============  ============  ============

Flat timing of the top with its four lanes gave setup +51.4 ps at SS and
hold +11.4 ps at FF in both modes, and +44.5 ps and +11.6 ps after the kit
update. The kit update swapped 1,088 cells in the lane and 9 at the top and
left none banned. The four-state simulation passed (28,838 samples, codes per
lane 1,019, 1,484, 1,030 and 503, 7 ring words returned), and so did the scan
shift through all 84 chains (166 to 915 flip-flops, a pattern of 1,115 bits
each), the floorplan and banned-cell checks and the routed-figure checks.
The lane's figures equal release 1.0's, since its layouts are the same.

Top, release 1.0 against release 1.1
------------------------------------

Figures of the top alone come from the release runs, the cell kinds from
``scripts/added_cells.py`` and the hold buffers from
``scripts/hold_groups.py`` on each final DEF, the insertion from sign-off's
timing of each corner, the lane-port OCV from ``scripts/lane_port_ocv.tcl``
in flat timing, and the overflow from the route stage.

=================================================  ================  ================
Figure                                             Release 1.0       Release 1.1
=================================================  ================  ================
cells placed, tap, end and fill excluded           36,190            35,704
hold buffers, all                                  3,762             1,835
  ``trap_*`` into the input registers              531               233
  lane ``lvl_*`` outputs into the drive maps       801               419
  ``ring_in_*``                                    132               252
  other input ports                                97                73
  SRAM write data and address pins                 1,632             286
  scan inputs (SI)                                 99                131
  other register D pins                            316               431
  other pins                                       154               10
functional hold buffers (added-cell kinds)         3,615             1,634
clock tree cells                                   697               979
repeaters and slew buffers                         6,610             7,708
port buffers                                       354               402
``clk`` insertion at SS, mean (sign-off)           469 ps            481 ps
``clk`` registers at SS, earliest to latest        447.9 to          454.8 to
(route stage)                                      478.0 ps          492.5 ps
``ring_clk`` insertion at SS, mean (sign-off)      558 ps            519 ps
lane-port OCV, setup at SS, worst / mean           38.1 / 31.4 ps    31.5 / 27.2 ps
lane-port OCV, hold at FF, worst / mean            23.3 / 19.2 ps    19.1 / 16.1 ps
shared clock path at the lane ports, credit at SS  12.8 to 28.1 ps   25.1 to 25.5 ps
global route, edges over capacity                  991               34
setup at SS, top alone                             +66.0 ps          +61.1 ps
hold, top alone                                    +13.0 ps          +12.9 ps
setup at SS, flat                                  +22.0 ps          +51.4 ps
hold at FF, flat                                   +11.4 ps          +11.4 ps
setup at SS, updated top                           +56.2 ps          +57.1 ps
hold, updated top                                  +13.2 ps          +13.3 ps
setup at SS, flat, updated kit                     +12.1 ps          +44.5 ps
hold at FF, flat, updated kit                      +11.6 ps          +11.6 ps
power at TT, top with its lanes                    475.5 mW          475.7 mW
power at TT, the top's own cells (clock)           13.5 (3.2) mW     13.7 (3.7) mW
cell area                                          5,979.5 um2       5,924.0 um2
wire length                                        759,615 um        804,099 um
=================================================  ================  ================

The top's functional hold buffers fell by 55%, most of it at the SRAMs'
write pins, clocked ahead of their source registers now, and on the lanes'
level outputs, whose clock paths now share the trunk down to each lane's
tap. The lane ports' derate cost fell with the longer shared path, and flat
setup rose from +22.0 to +51.4 ps. Global route overflow fell from 991 to
34 edges once the drive maps' flops stayed in their regions.

Several figures did not improve. Placed cells fell by 486 only (1.3%): the
split drive maps lengthened wires, so repeaters rose by 1,098 and the clock
tree by 282 cells. The ``clk`` insertion rose by 12 ps, because the top's
registers are balanced on the lanes' pins plus the lanes' own 277 ps, and the
trunk reaches the pins no sooner than the builder's tree did
(``top-recovery.rst``). The top's setup slack alone fell from +66.0 to
+61.1 ps, on an input-stage path (``u_input.right_shifted[0]`` to
``u_input.right_bottom[27]``), still 31 ps above the 30 ps reserve for the
kit update, and its hold from +13.0 to +12.9 ps, on a scan shift in the
input stage. ``ring_in_*`` took 252 hold buffers against 132: the port
reference of ``ring_clk`` is the register nearest the mean, and on this
placement its early arrival lies 45 ps before the late arrival of the
capturing registers at FF, with no reconvergence credit between the two.
The lanes' level outputs took 419 buffers, where the first candidate cee1623
took 97 with the same clock structure, since those paths hold by about
12 ps at FF before padding, just under the repair margin.

Pictures
--------

.. list-table::
   :header-rows: 1

   * - Release 1.0
     - Release 1.1
   * - .. image:: img/lorcha_rast_release.png
     - .. image:: img/lorcha_rast_release_1.1.png
   * - .. image:: img/congestion_release_1.0.png
     - .. image:: img/congestion_release_1.1.png

The layout pictures come from ``make images`` on each release's final
layout. The congestion maps come from ``make congestion`` on each release's
tree-stage database, with horizontal gcell edges over capacity in orange to
red and vertical ones in violet, the lanes grey, the queue SRAMs blue and
the drive-map regions framed green.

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
``lorcha_rast_kit:``         2 pins over the 320 ps slew      the kit update's extra wire capacitance on lane 2's
``electrical``               limit at SS, worst 331.9 ps      ``scan_out[17]`` net to its port buffer, and the kit
                                                              update's ECO repairs no slew
===========================  ===============================  ======================================================

The RTL and the testbench are those of release 1.0, so the mutant figures and
their survivors are the same. Release 1.0's updated top passed its
electrical check, so the slew miss is new in release 1.1. Figures that touch the SRAMs (their timing,
power and IR drop) rest on the SRAMs' typical views and are estimates.
Everything else that the sign-off command and the project's checks judge
passed.
