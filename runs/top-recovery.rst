Top recovery trials
===================

These runs took the top from release 1.0 toward release 1.1. Each started
from release 1.0's placement of the top (its ``3_place.odb``, commit 9a3f942)
and ran the tree, routing and port ECO stages against release 1.0's lane
views, except where a row says that floorplan and placement ran too. Hold
buffers are counted in the ECO stage's layout by ``scripts/hold_groups.py``,
setup and hold are the ECO stage's own figures (worst of every scene, flow
extraction), and overflow is the route stage's count of gcell edges over the
adjusted capacity.

Hold padding by path group
--------------------------

Release 1.0's top held 3,762 hold buffers. The groups, their causes and the
fix tried on each:

=======================================  =======  ===============================================
Group                                    Buffers  Cause
=======================================  =======  ===============================================
SRAM write data and address pins         1,632    each queue SRAM hung on its own buffer below
                                                  the nearest leaf, about 80 ps after the
                                                  registers that write it, against its 50 ps
                                                  hold check
lane ``lvl_*`` outputs into drive maps   801      the lanes' clock paths parted from the drive
                                                  maps' two or three levels below the root
                                                  (credit 12.8 to 28.1 ps at SS), so the 5%
                                                  derates acted on about 560 ps of unshared
                                                  clock path
``trap_*`` into the input registers      531      the port budgets count from a reference
                                                  register at the mean arrival, and the timer
                                                  gives no reconvergence credit between that
                                                  reference and the capturing register, so
                                                  the derates act on both whole clock paths
                                                  (10% of about 290 ps at FF)
``ring_in_*``                            132      as for ``trap_*``, on ``ring_clk``
other register D pins, other inputs,     666
scan, logic inputs
=======================================  =======  ===============================================

An example of the port reference at FF, in the routed layout of commit
ffcb384 before its port ECO: the reference register ``u_ring_node.in_word[0]`` and the capturing register
``u_ring_node.in_word[3]`` sit on the same leaf behind the same clock gate,
yet the reference's early arrival is 295.9 ps and the capture's late arrival
340.9 ps, and the path needed nine hold buffers.

Trials
------

=====================================================  ========  =======  ======  ========  ========  ========  ===========
Trial                                                  Commit    Hold     Cells   Setup SS  Hold FF   Overflow  Mean clk SS
                                                                 buffers
=====================================================  ========  =======  ======  ========  ========  ========  ===========
release 1.0                                            9a3f942   3,762    36,190  +55.5 ps  +13.4 ps  991       472 ps
trunk to the lanes' pins, tap nets given to the        none      not      not     not       not       not       656 ps
tree builder as its only nets                                    routed   routed  routed    routed    routed
trunk kept by the builder, SRAMs as before             none      3,548    36,099  +56.6 ps  +12.7 ps  1,046     487 ps
trunk with repeaters every 60 um on M6 and M7          none      not      not     not       not       not       588 ps
                                                                 routed   routed  routed    routed    routed
SRAMs clocked 60 ps ahead by arrival, ECO margin 30    7d0928d   2,126    34,682  +54.5 ps  +13.0 ps  894       473 ps
the same, ECO margin 23                                e362eec   2,126    34,593  +54.5 ps  +13.0 ps  894       473 ps
SRAM search widened to 150 um                          none      4,237    36,812  +38.8 ps  +13.0 ps  890       474 ps
trunk and SRAMs ahead                                  07db044   1,606    34,166  +58.0 ps  +13.0 ps  841       487 ps
one stage ahead for the drive maps' level registers    none      1,603    34,032  +46.8 ps  +13.6 ps  1,011     488 ps
one stage ahead for the input registers                none      1,640    34,292  +66.2 ps  +12.7 ps  870       490 ps
one stage ahead for both                               none      1,822    34,599  +57.0 ps  +13.0 ps  883       491 ps
one for the level registers, two for the inputs        none      1,725    34,229  +77.1 ps  +13.3 ps  941       492 ps
drive maps split, flops back in their groups,          ffcb384   1,501    35,327  +75.2 ps  +13.3 ps  21        487 ps
floorplan and placement run
SRAM pick by buffer and wire delay, ECO margin 18      023ccbf   1,484    35,310  +75.2 ps  +13.3 ps  21        487 ps
chain ends kept off synchronizers (release 1.1)        5f721d9   1,835    35,704  +51.4 ps  +13.4 ps  34        487 ps
=====================================================  ========  =======  ======  ========  ========  ========  ===========

The mean clock arrival at SS is the tree stage's estimate over the top's
registers. The last two rows differ only in the order in which the tree
stage restitches the scan chains, yet the lanes' level outputs took 97 hold
buffers in the first and 419 in the second. Those paths hold by about 12 ps
at FF before any padding (a lane 1 path in the first trunk layout held
12.3 ps before its four buffers), just under the top's repair margin of
14 ps, so whether repair pads them turns on small changes elsewhere. The first trunk trial handed the tap nets and the clock gates'
nets to the builder as its only nets. It then built each gated tree apart,
unbalanced against the rest, and gated registers came 110 to 140 ps late.
Repeaters along the trunk slowed it, since each added a buffer's delay
without shortening the wire much. Clocking a register group one or two
stages ahead moved its padding onto the paths that the group launches:
other register D pins rose from 222 to between 331 and 787 buffers. None of
the four was kept.

Clock insertion
---------------

The trunk does not lower the insertion. The top's registers are balanced
against the lanes' registers, which sit at the lane's clock pin plus the
lane's own insertion (278 ps mean at SS in the routed lane), so the top's
insertion is the pin's arrival plus about 280 ps. The pins stand 150 to
320 um from the clock port, four or five buffer stages away, which the tree
builder reached in 166 to 200 ps at SS in release 1.0 and the trunk reaches
in 200 to 202 ps (flat timing of each release's layouts by
``scripts/lane_port_ocv.tcl``). What the trunk changes is where the clock paths part: the
lane and the top's registers around it share the path down to the lane's
tap.

Congestion
----------

``make congestion`` runs the route stage's global route on the tree stage's
database and sorts the overflowed gcell edges by layer, region of the die
and class of net (``scripts/congestion.tcl``, ``scripts/congestion.py``).
Release 1.0's 1,008 edges at that stage lay at y = 50 to 100 um, the upper
half of the strip: 160 and 146 horizontal edges in the channels above queue
SRAMs 1 and 2, 139 and 79 over those SRAMs, where only M6 runs east-west,
and 146 and 97 vertical edges along the lower edge of drive-map regions 1
and 2. The pending calibration table's nets made 48% of the nets through
those edges and the drive maps' own nets 29%. The scan swap makes every flop
anew outside its unit's group, so the drive-map regions held only the maps'
logic, about 640 flops a map spread freely, and the 512-bit table bus
crossed each SRAM near the channel's height.

==================================================================  =====  ===========  ==========
Floorplan trial                                                     Edges  Setup, tree  Hold, tree
==================================================================  =====  ===========  ==========
release 1.0                                                         1,008  +5.4 ps      +13.9 ps
scan flops back in their groups, band sized for them                1,038  +12.5 ps     +14.0 ps
the same, region over the strip's full height                       37     -7.4 ps      -6.4 ps
port registers in a band at the top, table in a column below it     680    +3.1 ps      +10.9 ps
table in a column beside the SRAM, port registers in a band         32     +0.8 ps      +14.0 ps
the same, without returning the flops                               830    -14.9 ps     +14.0 ps
==================================================================  =====  ===========  ==========

These floorplan trials ran floorplan, placement, tree and global route with
release 1.0's tree script, and the figures are the tree stage's worst setup
and hold over all scenes, before the route stage's repair. The fourth was
kept. With the trunk and the SRAMs ahead, release 1.1's route stage ends
with 34 edges over capacity (48 at the tree stage), all horizontal, on M6,
M4 and M2. Of the 48, 27 lie over and above queue SRAM 1, and 73% of the
nets through all of them are the pending table's, which still crosses the
SRAMs where only M6 runs east-west. Detailed routing closes them.

.. list-table::

   * - .. image:: img/congestion_release_1.0.png
     - .. image:: img/congestion_release_1.1.png

The pictures come from ``make congestion`` on release 1.0's and release
1.1's tree-stage databases (``scripts/congestion_map.py``). Orange to red
marks horizontal edges over capacity, violet vertical ones, with the lanes
grey, the queue SRAMs blue and the drive-map regions framed green.
