=======================
LORCHA-RAST integration
=======================

``lorcha_rast`` is a hard block of the laser mask writer's data-path ASIC.
The chip carries four copies, one for each beam group, and each copy holds
four hardened ``rast_lane`` partitions (``u_lane0`` to ``u_lane3``). A copy
takes trapezoids from the fracturing block at its west edge and sends drive
codes to the modulator link from its north edge. The ports, handshakes and
register map are given in the LORCHA-RAST interfaces document, and the
behaviour behind them in the LORCHA-RAST specification.

Release 1.4 mends commit acceptance after a ring reset that cut a commit,
with a new lane output ``lvl_pending`` (section *Resets*), and holds the
scan chains, the keep-out and the layers to every final layout. Both levels
were laid out again on the installed kit and taken through the kit update's
ECO, and the 1.5 GHz grade was built again. Each configuration went through
its whole sign-off, one at a time, in the working build of commit 479430d
(run record *Release 1.4*); the release run on a clean clone was not made.
The lane gives SIGNOFF PASS on the installed kit, on the updated one and at
1.5 GHz. The top passes every check of its whole sign-off but the mutant
check in all three, so the block is not signed off. The outlines, the top's
ports and the macro placements are those of release 1.0 (commit 9a3f942);
the lane gained one pin, ``lvl_pending``, in its row of ``lvl_*`` pins.
Figures below come from the release 1.4 runs unless they name another.

Outline
-------

Coordinates are in microns from the lower left corner of the die.

=================  ====================  ====================  ==============================
Level              Die                   Core                  Placed in
=================  ====================  ====================  ==============================
``lorcha_rast``    671.490 x 278.370     669.330 x 276.210     the chip, four copies
``rast_lane``      145.314 x 180.090     143.154 x 177.930     ``lorcha_rast``, four instances
=================  ====================  ====================  ==============================

The core keeps 1.08 um to the die edge on all four sides. The lanes stand in a
row along the north edge at x = 30.1, 185.5, 340.8 and 496.2 um and
y = 97.2 to 277.3 um, with channels of 10.01 to 10.06 um between them. The
strip below them holds the top's logic and its four queue SRAMs. Both
outlines were fixed at the synthesis of the frozen RTL (commit 12191cb), and
the kit update's ECO kept them, as sign-off's frozen check confirmed.

Pins
----

The floorplan places the pins by script, and the kit update's ECO kept their
shapes and order. The positions below are read from the final layout of
commit 5f721d9, where they are those of release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 42 8 8 42

   * - Pins
     - Edge
     - Layer
     - Position (um)
   * - ``trap_valid``, ``trap_data[0]`` to ``trap_data[127]``, ``trap_ready``
     - west
     - M4
     - y = 5.1 to 93.2, in that order from the south, beside the input stage
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_in_ready``,
       ``ring_out_valid``, ``ring_out_data``
     - west
     - M4
     - y = 101.2 to 145.2, in that order from the south
   * - ``dc_valid[l]``, ``dc_band_start[l]``, ``dc_code[32l+31:32l]``
     - north
     - M7
     - above lane *l*, in that order from the west (see the beam order below)
   * - ``ring_clk``, ``ring_rst_n``, ``rst_n``
     - south
     - M5
     - x = 3.1, 7.3 and 11.4
   * - ``scan_in[10]``, ``scan_out[10]``, ``scan_in[11]``, ``scan_out[11]``
     - south
     - M5
     - x = 15.6 to 28.1, beside the ring node
   * - ``scan_in[c]``, ``scan_out[c]`` for *c* = 0 to 9
     - south
     - M5
     - one pair below each tenth of the core, x = 34.5 to 642.1
   * - ``scan_en``, ``clk``, ``test_mode``
     - south
     - M5
     - x = 334.8, 335.7 and 336.7, at the middle of the edge
   * - lane *l*'s scan ports, ``scan_in`` and ``scan_out`` [12 + 18l] to
       [29 + 18l]
     - south
     - M5
     - below lane *l*'s scan pins, x = 156.5 to 174.0, 311.9 to 329.3,
       467.2 to 484.7 and 622.6 to 640.0

No south pin lies between x = 236 and 302 um, which clears the keep-out.
The lane's signal pins are all on its south edge on M5, and its supply pins
are on M6.

Beam *b* = 4l + i is row *i* of lane *l*, and its drive code is
``dc_code[8b+7:8b]``. Along the north edge the code bits rise from west to
east, so beam 0 is at the west end and beam 15 at the east end. Each lane's
``dc_valid`` and ``dc_band_start`` pins stand at the west end of its group.

======  ==========  ====================  =====================
Lane    Beams       Code bits             Pins, x (um)
======  ==========  ====================  =====================
0       0 to 3      ``dc_code[31:0]``     34.7 to 169.9
1       4 to 7      ``dc_code[63:32]``    190.0 to 326.4
2       8 to 11     ``dc_code[95:64]``    345.2 to 481.7
3       12 to 15    ``dc_code[127:96]``   500.6 to 637.0
======  ==========  ====================  =====================

Layers and keep-out
-------------------

The lanes route on M1 to M6, and their grid has M1 and M2 rails and M5 and
M6 straps. The top routes signals up to M7. Only M7 crosses a lane, and the
drive codes of each lane run north over it on M7 between the top's M7
straps. M8 and M9 carry supply only. The top's LEF obstructs M1 to M9, so
the chip routes no signal over the block.

A keep-out of 20 x 20 um on the south edge, below the centre of lane 1, at
x = 248.1 to 268.1 um and y = 0 to 20 um, is left free for the chip's
process and thermal monitor. It holds no row, cell, macro or signal wire,
and M1 to M7 are blocked there. Only the M8 and M9 supply straps cross it
(final layout of commit 5f721d9). The floorplan check holds the keep-out,
the pin sides and the routing layers on the placed layout and on each final
layout, before and after the kit update and in the 1.5 GHz grade, in CI and
in ``make signoff``. On the final layouts it reads every routed wire, patch
and via of the signal nets with its extent, so a shape that reaches into
the keep-out or above the level's layers fails it. The final layouts of
release 1.4 have none in all six configurations.

Power
-----

The block takes VDD and VSS from the chip's bumps on its M9 straps. There is
one VDD and one VSS bump in every 50 um square, each with a 16 um pad, 65 of
each net in all:

========  =====================================================
Net       Bump centres (um), *i* = 0 to 12, *j* = 0 to 4
========  =====================================================
VDD       (25 + 50i, 25 + 50j)
VSS       (50 + 50i, 50 + 50j)
========  =====================================================

The top's grid has M7 straps of 0.544 um every 2.7 um for each net, which
land on the lanes' M6 pins, and M8 and M9 straps of 1.4 um every 5 um for
each net, two or three of them under each pad. The top's LEF gives VDD and
VSS as pins on the whole grid. Sign-off feeds each bump as source points
under its pad on the M9 straps and takes them as ideal, so any drop in the
package and the bumps comes on top of the figures below.

The static IR-drop limit of 3% of the supply is shared out between the
levels, because a lane's drop adds to the top's drop at the lane's pins.

=================  ==========  ====================  ====================
Level              Share       Installed kit         Updated kit
=================  ==========  ====================  ====================
``rast_lane``      0.5%        0.45%                 0.45%
``lorcha_rast``    2.5%        2.14%, VDD            2.14%, VDD
=================  ==========  ====================  ====================

With the sustained workload's activity at TT the release 1.4 sign-off runs
give a lane 105.4 mW and the block 475.0 mW, and 105.7 mW and
476.5 mW after the kit update. The SRAMs' power comes from their Liberty power and the limits'
macro figures (4 mW for a 256x64, 3 mW for a 128x64 and 6 mW for a 256x128
SRAM, 164 mW in all), so power and IR drop are estimates.

Clocks
------

The insertion delay is sign-off's mean clock arrival at the registers from
the clock pin, measured by its timing runs on the release 1.4 layouts.
At the top the mean is taken over the top's registers. A lane's registers
inside the top see the top's tree to the lane's clock pin and then the
lane's tree. The top's ``clk`` reaches each lane's clock pin through a trunk
of placed buffers, and the top's registers around a lane hang below the
same tap, so that they share the clock path down to it.

.. list-table::
   :header-rows: 1
   :widths: 12 16 12 12 24 24

   * - Clock
     - Pin
     - Functional
     - Shift
     - Insertion, ``lorcha_rast`` (SS / TT / FF)
     - Insertion, ``rast_lane`` alone (SS / TT / FF)
   * - ``clk``
     - south, x = 335.7 um
     - 714 ps
     - 10 ns
     - 454 / 344 / 281 ps
     - 264 / 197 / 159 ps
   * - ``ring_clk``
     - south, x = 3.1 um
     - 10 ns
     - 10 ns
     - 485 / 369 / 302 ps
     - 169 / 122 / 96 ps

``ring_clk`` is asynchronous to ``clk``. Both are timed with 20 ps setup and
8 ps hold uncertainty and 5% OCV. The clock-pin slew at TT, against a limit of
60 ps, is 32.3 ps in the lane and 34.6 ps at the top, and 33.0 ps and
35.7 ps after the kit update.

Port budgets count from the mean clock arrival at the registers. The
sign-off command's SDC procedure takes the register clock pin nearest that
mean as the reference. The top's sign-off, which times the top alone, takes the mean over
the top's registers, since the lanes' registers lie inside their timing views. Flat
timing of the top with its four lanes (``make flat``) takes it over the
lanes' registers too, and on the layouts of commit 5f721d9 the reference
lies 4.0 ps earlier at FF for ``clk`` and no earlier for ``ring_clk``. Each
input path is given at least 18 ps of hold in the top alone by the top's
port hold ECO, so it holds with either reference (15.7 ps at FF in flat
timing on those layouts). The top's repairs time the drive codes and
``trap_ready`` from a clock edge 429 ps late at SS, and the kit update's
ECO from one 442 ps late, flat timing's reference arrival on each kit, with
no common-path credit. On the release 1.4 layouts flat timing gives
+78.9 ps of setup at SS and +10.1 ps of hold at FF, and +35.7 ps and
+11.3 ps after the kit update.

The chip either balances the registers that launch the trapezoids and
capture the drive codes to the block's insertion delay, or times the
interface with the block's timing views, whose arcs count from the clock
pin and carry the tree's latency.

Port timing
-----------

Inputs are timed as driven by a ``BUFx4_ASAP7_75t_L`` and outputs with a
5 fF load.

==================================================  ===========  =================
Ports                                               Direction    Delay
==================================================  ===========  =================
``trap_valid``, ``trap_data``                       in           320 ps
``trap_ready``                                      out          320 ps
``dc_valid``, ``dc_band_start``, ``dc_code``        out          355 ps
``ring_in_valid``, ``ring_in_data``                 in           4 ns
``ring_in_ready``, ``ring_out_valid``               out          4 ns
``ring_out_data``                                   out          4 ns
``scan_in``, ``scan_out``, functional mode          in, out      100 ps
all ports in the shift mode                         in, out      4 ns
==================================================  ===========  =================

The drive codes leave registers with 339 ps to the pin after the 20 ps setup
uncertainty. The modulator link must accept each valid code, because there
is no ready. In the functional mode ``scan_en`` and ``test_mode`` are tied
to 0, and the scan ports carry no data. ``rst_n`` and ``ring_rst_n`` are
asynchronous there, bounded at 714 ps from the pin to the first synchronizer
stage with no clock latency and not checked for hold. In the shift mode the
resets are timed with 4 ns like the other ports, ``rst_n`` on ``clk`` and
``ring_rst_n`` on ``ring_clk``.

Resets
------

``rst_n`` (core) and ``ring_rst_n`` (ring) are active low, asserted
asynchronously at the pin and synchronized inside the block. Each may be
asserted alone or with the other, in any order. Both clocks must run while
either reset is asserted. At power-up both resets are held for their minimum
length after both clocks are stable. The lengths are derived in the
LORCHA-RAST specification, section Resets, and hold for each reset alone and
for both together, from any state.

.. list-table::
   :header-rows: 1
   :widths: 12 16 42 30

   * - Reset
     - Minimum length
     - Clears
     - Ports
   * - ``rst_n``
     - 32 ``ring_clk`` periods, 320 ns
     - the input pipeline, the queues and every word, band and code in
       flight. The pending and active configurations return to their
       defaults and the status counters to zero, and the staging registers
       keep their values. The next band is band 0, the first of a frame.
     - ``trap_ready`` and ``dc_valid`` are 0 within six core cycles of
       ``rst_n`` falling. After release ``trap_ready`` rises within 270
       ``clk`` cycles, once all lanes have cleared their buffers, and
       ``ring_in_ready`` within 8 ``ring_clk`` cycles.
   * - ``ring_rst_n``
     - 16 ``ring_clk`` periods, 160 ns
     - the staging registers to their defaults, the status holding
       registers, and every word on the ring. Pending and active
       configurations, trapezoid traffic and codes are not affected.
     - ``ring_in_ready`` and ``ring_out_valid`` are 0 within six ``ring_clk``
       cycles of ``ring_rst_n`` falling. After release ``ring_in_ready``
       rises within 8 ``ring_clk`` cycles.

Words already on the ring when a core reset begins continue and return, but
a commit on the ring during a core reset is applied in no node. After a core
reset the host needs only a commit, since the staged values are kept. After
a ring reset the host writes the configuration again and commits it. When
the ring reset cut a commit, a lane that had copied it still activates it at
its next band start, with the table of the same commit, and the host's next
commit stays on the ring until every such lane has done so. The trapezoid
stream must therefore keep running for that commit to return.

Scan
----

All flip-flops are on the scan chains, and there are 84 chains
(``scan_in[83:0]``, ``scan_out[83:0]``). Each chain stays in one clock
domain, holds at most 1,000 flip-flops and does not end on a synchronizer's
first stage. The lengths below are traced from ``scan_in`` to ``scan_out``
in the final databases of release 1.4, and are the same on both kits and in
the 1.5 GHz grade.

=============================  ============  ============  ========================
Chains                         Level         Domain        Flip-flops per chain
=============================  ============  ============  ========================
0 to 8                         top           ``clk``       806
9                              top           ``clk``       799
10, 11                         top           ``ring_clk``  344, 343
12 + 18l to 26 + 18l           lane *l*      ``clk``       915
27 + 18l                       lane *l*      ``clk``       910
28 + 18l, 29 + 18l             lane *l*      ``ring_clk``  166, 166
=============================  ============  ============  ========================

The longest chain holds 915 flip-flops. The top holds 8,053 ``clk`` and 687
``ring_clk`` flip-flops, and each lane 14,635 and 332.

In the shift mode ``scan_en`` and ``test_mode`` are both 1 and both clocks
run at 10 ns (100 MHz). The ``clk`` chains shift on ``clk`` and the
``ring_clk`` chains on ``ring_clk``. All ports then have 4 ns of input and
output delay at the top, and a lane's ports have 5 ns. ``scan_en`` or
``test_mode`` opens all clock gates, and ``test_mode`` bypasses the reset
synchronizers, so the reset pins act directly. The constraints define no
capture mode. In the functional mode each ``scan_out`` follows the last
flip-flop of its chain, and its value has no meaning.

The chains are stitched by location after placement, and once the clock
tree is built each chain is stitched again in the order of the tree, with
the flip-flops of one leaf buffer in a row and the leaves of one branch next
to each other. Lengths and ports are unchanged by the second stitch, which
picks each chain's last flip-flop again, off any synchronizer's first stage.
The order of each chain is in the final netlist.
``build/LEVEL/reports/scan_chains.txt`` is written by the tree stage, before
repair, routing and the ECOs. ``make scan-shift-final`` traces every chain
in the final database itself and writes its own report
(``build/checks/scan_final/LEVEL/LEVEL_scan_chains.txt``) with each chain's
domain, length, inversion and first and last flip-flop, and the final
floorplan check traces them again in the final DEF. A chain ends on a
synchronizer's first stage, for these checks, where its last flip-flop is
the first register of a ``rast_sync``, or where the inputs of its D pin come
from an asynchronous reset pin of the level (the reset tree's first
registers in ``u_reset``, which take ``rst_n`` or ``ring_rst_n`` directly in
``test_mode``) or from the other clock domain alone. The top holds 23 such
registers and each lane 6.

On the release 1.4 layouts the shift through the placed and through the
final databases passes in all 84 chains on both kits and in the 1.5 GHz
grade, and timing meets in both modes.

Programming the configuration ring
----------------------------------

The ring carries 32-bit words on ``ring_clk`` from ``ring_in`` through the
top's node and lanes 0 to 3 to ``ring_out``. A word enters at a rising edge
of ``ring_clk`` with ``ring_in_valid`` and ``ring_in_ready`` both 1, and a
word offered while ``ring_in_ready`` is 0 is ignored.

========  ========  ==========================================================================
Field     Bits      Meaning
========  ========  ==========================================================================
op        [31:30]   0 read, 1 write, 2 commit, 3 no operation
hop       [29:27]   node, 1 for the top and 2 + *l* for lane *l* (0, 6 and 7 reach none)
addr      [26:16]   register address within the node
data      [15:0]    write data, or the read result on return
========  ========  ==========================================================================

================  ==============  ================================================
Node              Address         Register
================  ==============  ================================================
top (hop 1)       0x000-0x03F     calibration table, drive code of level *q*
top               0x040           lane enables, bit *l* for lane *l*
top               0x100-0x102     words accepted, words dropped, commits taken
lane (hop 2 + l)  0x000-0x018     profile coefficient K[dy][dx] at 5 dy + dx
lane              0x020           normalization shift *norm*
lane              0x021           error split shift *s*
lane              0x100-0x102     activations, bands decided, decider wait
                                  cycles
================  ==============  ================================================

Widths, access and defaults are in the register map of the LORCHA-RAST
interfaces document. Each word returns at ``ring_out`` in the order of
entry, a read, write or no-operation word 11 ring cycles after it entered.
Executed words return with hop 0, and a read returns the register's value in
its data field. ``ring_out`` has no ready, so the host must take each
returning word.

Writes land in staging registers and change nothing until a commit. A commit
(op 2, hop and address ignored) passes all five nodes, and each copies its
staged values into its pending bank. ``ring_in_ready`` falls at the edge at
which a commit enters and is 1 again in the cycle after the one in which the
commit is at ``ring_out``. Its trip takes 26 ring cycles when every pending
bank is free, and a bank still busy with the previous commit holds it longer,
possibly more than a band time. Each lane then switches its profile,
normalization, split and table at one band start, between the band in progress
when the commit entered and the first band that starts after it returned. The
lane enables switch at one band of the input stream for all four lanes.

The sequence below sets the drive code of level 63, sets lane 0's centre
coefficient and normalization, commits them and reads lane 0's activation
count.

============  ======  ===  =======  ========  ============  ===============================
Word in       op      hop  addr     data      Word out      Effect
============  ======  ===  =======  ========  ============  ===============================
0x483F00FF    write   1    0x03F    0x00FF    0x403F00FF    top, level 63 to code 255
0x500C0010    write   2    0x00C    0x0010    0x400C0010    lane 0, K[2][2] = 16
0x50200002    write   2    0x020    0x0002    0x40200002    lane 0, *norm* = 2
0x80000000    commit  0    0x000    0x0000    0x80000000    staged values to pending
0x11000000    read    2    0x100    0x0000    0x0100nnnn    lane 0, activations (*nnnn*)
============  ======  ===  =======  ========  ============  ===============================

The other lanes take the same writes with hops 3 to 5. The read enters only
after the commit has returned, because ``ring_in_ready`` stays 0 until then.
The activation counter advances when the lane's new configuration becomes
active, and a status read returns counts captured at most five ring cycles
before it enters the lane's node.

Timing model
------------

The lane's views (``make abstract``) are its LEF and a Liberty model at each
of SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), written by
the router's abstract step from the lane's final database. Each corner is
written in a separate session, because a view written with several corners
loaded takes the slow clock-to-output at every corner. The views are written
from the lane's SDC without its ``set_driving_cell``, which would otherwise
count the port driver into every arc. Clocks are propagated and the
parasitics are extracted, so the arcs count from the clock pins and carry
the lane's tree latency. The top is synthesized against the lane's SS view,
and its layout stages and sign-off read all three.

The top's views (``make top-abstract``) are written the same way from the
top's final database, against the lanes' views. They are the block's timing
model for the chip.

The models have these limits:

* They describe the ports, their arcs to and from the port registers and the
  clock pins. Paths inside a level are covered by that level's sign-off
  only.
* They are written in the functional mode. Paths that only the shift mode
  times, such as the resets through the synchronizers' test bypass, are not
  in them.
* Inputs are modelled without a driver, so the chip times the driver and
  wire into each port.
* The SRAMs have typical timing views only, which are read at all three
  corners, with a 10% derate on their delays in the SDC. The ports are
  registered beside their pins, so no arc passes through an SRAM. The
  clock-tree latency in the arcs counts the SRAMs' clock pins at their
  typical load at each corner, a small estimate. Sign-off figures on paths
  that touch an SRAM, and the power and IR drop, rest on the typical views
  and are estimates.
* The top's model times the lanes by their views, with the top's port
  reference as described under Clocks. Flat timing across both levels is
  a check of the project (``make flat``) and is not part of the model.

Late kit update
---------------

After closure a rule release bans all xp33 cells and all AOI and OAI cells
of four or more inputs in all Vts, A2O1A1I and O2A1O1I included. It also
raises wire capacitance by 10% on M1 to M7. The DRC and LVS decks stay as
they are.

``make kit`` derives the updated kit from the installed one into
``build/kit`` with ``scripts/derive_kit.py``. The router's RC gets 10% more
capacitance on M1 to M7, and so do its signal and clock wire estimates. The
extraction rules get 10% more coupling and fringe capacitance on M1 to M7,
with spacing and resistance unchanged. The technology LEF has no capacitance
statement and is used unchanged. The script also lists the 180 banned cells,
45 in each Vt, with an exact replacement for each in the same Vt, checked by
truth table. That is the same function at another drive, the complementary
AO or OA cell followed by an inverter, or for A2O1A1I and O2A1O1I an AO21 or
OA21 followed by a NAND2 or NOR2.

``make kit-eco`` takes the update as an ECO on copies of the closed
databases in ``build/eco``, the lane first. ``flow/eco_swap.tcl`` reads the
updated kit's RC and extraction rules, swaps each banned instance for its
replacement, and legalizes the changed cells with all other cells locked.
It routes again only the nets whose pins changed or moved, and repairs setup
and hold on the new RC by sizing and buffering where anything misses. It
stops if the outline, a pin or a macro has moved or a banned cell is left.
The final stage then writes each level's DEF, netlist and GDS, and the
lane's LEF and Liberty views are written again on the updated kit, one corner
a session. The top's ECO reads those views and merges the updated lane's
GDS. ``make kit-eco`` ends with the banned-cell check, the routed-figure
check, the equivalence proof of both netlists and flat timing of the updated
levels.

.. list-table::
   :header-rows: 1
   :widths: 14 26 30 30

   * - Level
     - Layouts
     - Cells swapped
     - Other changes
   * - ``rast_lane``
     - closed layouts of commit bccf7ef, ECO of commit d6691cd
     - 1,089, of them 1,053 OAI22x1
     - 3,945 nets routed again, no cell changed by the repair
   * - ``lorcha_rast``
     - closed layouts of commit bccf7ef, ECO of commit 632a2bb
     - 19
     - 92 nets routed again by the swap, 18 cells resized on the drive-code
       outputs
   * - ``rast_lane``
     - release 1.0, commit 9a3f942
     - 1,088, of them 1,060 OAI22x1
     - 3,939 nets routed again, none after the repair
   * - ``lorcha_rast``
     - release 1.0, commit 9a3f942
     - 8 (6 OAI22x1, 1 AOI22x1, 1 AOI211x1)
     - 42 nets routed again, none after the repair
   * - ``lorcha_rast``
     - release 1.1, commit 5f721d9
     - 9 (6 OAI22x1, 1 AOI22x1, 2 AOI211x1)
     - 48 nets routed again, none after the repair
   * - ``lorcha_rast``
     - release 1.2, commit dbf5c91
     - 12 (9 OAI22x1, 1 AOI22x1, 2 AOI211x1)
     - 65 nets routed again by the swap; no design-rule or timing repair needed

The first two rows are those of the run record *Late kit update by ECO*,
on the layouts before the chains were restitched. The next two are the ECO
of release 1.0, whose whole sign-off runs gave SIGNOFF PASS for the updated
lane (setup +55.0 ps at SS, hold +10.6 ps) and left the updated
top open on the mutant check alone (setup +56.2 ps at SS, hold
+13.2 ps). Release 1.1 keeps release 1.0's lane, whose ECO swaps the same
cells, and its updated top's whole sign-off gave setup +57.1 ps at SS and hold
+13.3 ps, and failed the electrical check on lane 2's ``scan_out[17]`` net
(331.9 ps of slew against 320 ps). Release 1.2 keeps the same lane again;
its updated top's whole sign-off gave setup +55.1 ps at SS and hold +13.4 ps,
and the ECO's design-rule repair found no net within 10% of a limit, since
the top's own flow now repairs design rules after its timing repairs. Sign-off's frozen check held the ports, the pin shapes and
their order, the outline and the clock tree of both levels to the closed
layouts. No banned cell is left at either level.

Either database is rebuilt from a clean checkout with these commands:

==================================  ==============================  ========================
Database                            Command                         Folder
==================================  ==============================  ========================
closed lane                         ``make final-rast_lane``        ``build/rast_lane``
closed top, with its port hold ECO  ``make final-lorcha_rast``      ``build/lorcha_rast``
closed hand-off views               ``make handoff``                ``build/handoff``
updated kit                         ``make kit``                    ``build/kit``
updated lane and top                ``make kit-eco``                ``build/eco``
updated hand-off views              ``make handoff-kit``            ``build/handoff_kit``
==================================  ==============================  ========================

``make signoff`` runs the whole sign-off of both closed levels, the
project's checks, the whole sign-off of both updated levels, and then the
whole sign-off of the 1.5 GHz grade's levels with its own checks.

1.5 GHz grade
-------------

The 1.5 GHz grade is the same block at a ``clk`` period of 666 ps
(``rast_lane_1500`` and ``lorcha_rast_1500``). Its outline, pins, pin
shapes and pin order, its supply bumps and its macro placements are those
of the 1.4 GHz block, so either grade fits the same place in the chip's
floorplan, and sign-off's frozen check holds both levels' ports, pins, pin
order and outline to the 1.4 GHz levels' final layouts. The port budgets in
picoseconds, the ring and shift clocks and the uncertainties are unchanged;
the drive codes therefore have 291 ps from the mean clock arrival to the pin.
The grade is built on the updated kit from synthesis on and holds no banned
cell.

==================================  ==============================  ========================
Database                            Command                         Folder
==================================  ==============================  ========================
the grade's lane and top            ``make grade-flow``             ``build/g1500``
the grade's hand-off views          ``make handoff-1500``           ``build/handoff_1500``
the grade's sign-off and checks     ``make signoff-1500``           ``build/signoff``
==================================  ==============================  ========================

The figures below come from the release 1.4 sign-off runs of commit 479430d
(run record *Release 1.4*). The 1.4 GHz block's updated kit, from the same
runs, is given beside them.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``rast_lane_1500``
     - ``lorcha_rast_1500``
     - 1.4 GHz, updated kit (lane / top)
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF OPEN, on the mutant check alone
     - PASS / OPEN on the mutant check alone
   * - Setup slack at SS, hold slack at FF
     - +33.2 ps, +8.5 ps
     - +20.8 ps, +12.4 ps
     - +45.3 / +81.2 ps, +8.5 / +13.3 ps
   * - Flat timing with the lanes (``make flat-1500``)
     - 
     - setup +4.2 ps, hold +10.7 ps
     - setup +35.7 ps, hold +11.3 ps
   * - ``clk`` insertion, SS / TT / FF
     - 258 / 194 / 158 ps
     - 522 / 395 / 322 ps
     - 270 / 201 / 163 and 465 / 353 / 287 ps
   * - ``ring_clk`` insertion at SS
     - 241 ps
     - 561 ps
     - 172 / 498 ps
   * - Power at TT on the workload
     - 113.2 mW
     - 510.1 mW
     - 105.7 / 476.5 mW
   * - Static IR drop (share)
     - 0.484% (0.5%)
     - 2.30%, VDD (2.5%)
     - 0.45% / 2.14%

The SRAMs' powers in the grade's limits are the 1.4 GHz figures scaled by
frequency (4.29 mW for a 256x64, 3.22 mW for a 128x64 and 6.43 mW for a
256x128 SRAM), so power and IR drop are estimates, as for the 1.4 GHz
block. At 16 spots a cycle the grade renders 24.0 G spots a second, against
22.4 G at 1.4 GHz.

The grade's hand-off views have the same file names as the 1.4 GHz block's
and are written the same way, on the updated kit. Its source SDC reads the
period from ``constraints/grades.toml`` through ``constraints/grade.tcl``
relative to the working folder, with ``GRADE`` set to 1500; the per-mode
files carry 666 ps as a plain number.

Hand-off views
--------------

``make handoff`` collects the views of both closed levels, built on the
installed kit, into ``build/handoff``. ``make handoff-kit`` collects the same
views of both levels after the ECO, built on the updated kit's RC and
extraction, into ``build/handoff_kit``. Each folder has the same file names
and a SHA256SUMS file. ``make handoff-1500`` collects the 1.5 GHz grade's views into
``build/handoff_1500`` the same way. The table holds for all three.

.. list-table::
   :header-rows: 1
   :widths: 20 22 20 20 18

   * - View and file
     - Written for
     - Written by
     - Content
     - Estimates
   * - GDS, ``gds/lorcha_rast.gds``
     - no corner or mode
     - the final stage
     - the block with the lanes' layouts merged in
     - none. The 40 SRAMs are empty cells, since the kit has no layout
       for them
   * - GDS, ``gds/rast_lane.gds``
     - no corner or mode
     - the final stage
     - the lane alone
     - none. The SRAMs are empty cells
   * - LEF, ``lef/lorcha_rast.lef``
     - written in the SS session
     - the router's abstract step
     - outline, pins, M1 to M9 obstructed, supply pins on the grid
     - none
   * - LEF, ``lef/rast_lane.lef``
     - written in the SS session
     - the router's abstract step
     - outline, pins on M5, M1 to M6 obstructed, supply pins on M6
     - none
   * - Liberty, ``lib/lorcha_rast_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - SS, TT and FF, one session each, functional mode
     - the router's abstract step, against the lanes' views
     - timing model of the block at its ports
     - clock latency counts the SRAMs' clock pins at typical load
   * - Liberty, ``lib/rast_lane_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - SS, TT and FF, one session each, functional mode
     - the router's abstract step
     - timing model of the lane at its ports
     - clock latency counts the SRAMs' clock pins at typical load
   * - netlist, ``netlist/lorcha_rast.v``
     - both modes, scan chains stitched
     - the final stage
     - the routed top with ``rast_lane`` as a cell, without tap, fill and
       decap cells
     - none
   * - netlist, ``netlist/rast_lane.v``
     - both modes, scan chains stitched
     - the final stage
     - the routed lane, without tap, fill and decap cells
     - none
   * - SPEF, ``spef/LEVEL_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - SS, TT and FF, one session each
     - the router's abstract step
     - parasitics of the level's own nets
     - none
   * - SDC, ``sdc/LEVEL_func.sdc``, ``sdc/LEVEL_shift.sdc``
     - one mode each, written at SS
     - the final layout timed with the tree built (``flow/mode_sdc.tcl``)
     - clocks, uncertainty, derates, case analysis, exceptions, and the port
       budgets as plain numbers against the reference register named in each
     - the SRAMs' 10% derate stands for their missing corner views
   * - SDC, ``sdc/lorcha_rast.sdc``, ``sdc/rast_lane.sdc``
     - both modes, the functional one by default, the shift mode with
       ``SIGNOFF_MODE`` set to ``shift``
     - the collect step copies them from ``constraints/``
     - the source of the two files above
     - as above

The abstract step extracts the level in each of its three sessions and
writes ``build/LEVEL/6_final_ss.spef``, ``_tt.spef`` and ``_ff.spef`` (in
``build/eco/LEVEL`` after the update), and the hand-off folder carries all
three. The kit has one set of extraction rules for all corners, so the three
files differ only in rounding. The source SDC reads the chain counts from
``rtl/rast_pkg.sv`` and the grade's period through ``constraints/grade.tcl``
relative to the working folder, and sources the sign-off command's SDC
procedures for the mean-arrival reference. The per-mode files
need neither, and the netlist of the same kit.

Figures computed from these views inherit the SRAMs' typical-only timing and
power. Sign-off slack on paths into and out of the SRAMs, flat timing, power
and IR drop are therefore estimates, at both levels and in both kits.
