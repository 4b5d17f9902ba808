Hold padding
============

The layouts of commit de27e1b carried 10,086 hold buffers at the top and
12,551 in each lane, most of them on scan shift paths. This record gives the
cause, the fix, and the cells before and after. The layouts after the fix are
those of commit 0ccb502.

Cause
-----

Three things added up.

* The chains were stitched by location after the first placement, before the
  clock tree existed. Each chain ran up one half of its column and down the
  other, sorted by y alone, so a shift often joined two flops on different
  leaf buffers. At the top, 4,732 of the 8,720 shifts joined flops whose leaf
  buffers have different parents. The 5% derate then acts on the whole clock
  path that the two flops do not share, and took up to 90 ps of the short
  QN to SI path at FF.
* Even between two flops on one leaf buffer, the QN to SI path holds only
  14 to 23 ps at FF once the 8 ps hold uncertainty is counted (clock to QN
  of about 37 ps against a hold time of about 7 ps). The repair margin of
  20 ps on top of that uncertainty therefore padded about half of those
  shifts as well.
* The scan inputs are timed in both modes, since the scan flops' hold check
  on SI does not depend on ``scan_en``.

Fix
---

After the tree is built, each chain keeps its flops and its ports but is
stitched again in the order of the tree: the flops of one leaf buffer in a
row, and the leaves of one branch next to each other
(``restitch_by_clock_tree`` in the flow's scan script). Chain lengths, the
scan ports and the rule that no chain ends on a synchronizer stage are
unchanged.

==========================================  ==============  ==============
Shifts at the top, after the tree           de27e1b         0ccb502
==========================================  ==============  ==============
both flops on one leaf buffer               3,197           8,013
leaf buffers with one parent                803             507
apart                                       4,732           200
==========================================  ==============  ==============

In the lane, 13,816 of 14,948 shifts now stay on one leaf buffer, 854 on
one branch and 278 apart.

The repair margin was then set from measured losses. ``hold_slacks.tcl``
timed every register input at FF in each mode, once on the tree stage's
placement estimate and once on the routed extraction of the de27e1b
layouts, and ``hold_loss.py`` compared them for inputs that the tree stage
left between 0 and 35 ps.

===============  =====  ======  =====  ======  =======  ====================
Level, mode      Input  Count   p99    p99.9   Largest  Routed least (ps)
===============  =====  ======  =====  ======  =======  ====================
top, func        SI     8,101   3.1    7.0     12.0     18.4
top, func        D      2,758   3.4    6.1     10.3     19.0
top, shift       SI     8,101   3.1    7.0     12.0     18.4
top, shift       D      2,763   3.4    6.1     10.3     19.0
lane, func       SI     14,382  2.5    6.1     12.8     18.1
lane, func       D      6,295   2.6    5.0     7.2      18.6
lane, shift      SI     14,382  2.5    6.1     12.8     18.1
lane, shift      D      6,277   2.6    5.0     7.2      18.6
===============  =====  ======  =====  ======  =======  ====================

Losses are in ps. Flat timing read hold 1.3 ps below the level alone
(+16.5 against +17.8 ps), and sign-off read up to 0.6 ps below the flow's
final figure. The margins are the largest loss plus those 1.9 ps, rounded
up: 14 ps at the top and 15 ps in the lane, in both modes, since both modes
time the same scan inputs and their functional inputs lost the same. The
route stage still repairs hold on the global routes when the worst end falls
below half the margin.

Cells
-----

``added_cells.py`` counts the standard cells of each routed DEF that are not
in the synthesized netlist, by kind. Hold buffers are sorted by the pin at
the end of their chain: a scan input (shift paths), or any other pin.

===========================================  ============  ============  ============  ============
Cells                                        top de27e1b   top 0ccb502   lane de27e1b  lane 0ccb502
===========================================  ============  ============  ============  ============
synthesized                                  24,699        24,634        65,669        65,669
hold buffers, scan paths                     6,233         134           9,851         525
hold buffers, functional paths               3,853         3,615         2,700         1,329
input port hold buffers (routed ECO)         188           13            0             0
clock tree                                   561           697           560           560
port buffers                                 359           354           196           196
repeaters and slew buffers                   6,787         6,610         4,488         4,501
scan buffers                                 26            13            17            12
tap and end cells                            10,358        10,358        2,757         2,757
tie cells                                    135           135           4             4
logic rebuilt in repair                      11            26            233           189
added in all                                 28,511        21,955        20,806        10,073
placed and routed, fill excluded             53,180        46,548        85,836        75,114
===========================================  ============  ============  ============  ============

The top's synthesis reads the lane's timing views, so its netlist changed
slightly with the new lane. Most of the top's remaining functional hold
buffers sit on three kinds of interface path: ``trap_data`` into the input
registers (527 buffers), the lanes' ``lvl_level`` outputs into the drive
maps (764, since the lanes' registers are clocked about 20 ps before the
top's), and ``ring_in_data`` (127). The SRAM write data and address pins
take most of the rest. These were not changed.

Timing
------

==================================  ===========  ===========
Figure                              de27e1b      0ccb502
==================================  ===========  ===========
lane sign-off setup, SS (ps)        +91.8        +85.0
lane sign-off hold, FF (ps)         +17.8        +9.0
top sign-off setup, SS (ps)         +73.4        +66.0
top sign-off hold, FF (ps)          +17.8        +13.0
flat setup, SS, func (ps)           +1.6         +22.0
flat hold, FF, both modes (ps)      +16.5        +11.4
flat setup, updated kit (ps)        +7.9         +12.1
flat hold, updated kit (ps)         +16.8        +11.6
lane cell area (um2)                12,345       11,480.5
top cell area (um2)                 6,496.7      5,979.5
lane power at TT (mW)               106.0        105.6
top power at TT, lanes in (mW)      477.6        475.5
==================================  ===========  ===========

The sign-off figures after the fix first came from runs of ``slack``,
``electrical``, ``clocks`` and ``goals`` alone. The whole runs of the
release (commit 9a3f942, the same layouts) gave the same slack, and the
cell area and power in the table (release record). Scan shift passes through all 84 chains of the restitched
netlists, and the four-state check passes on the routed netlist.
