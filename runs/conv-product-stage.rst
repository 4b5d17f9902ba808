Convolution product stage
=========================

The convolution's first version formed each 8 x 8 product whole in one
stage. Placed alone at 714 ps with the stock settings it missed by 10.5 ps
before derates and by 44.7 ps with the 5% late derate. The failing paths ran
from the profile registers into the products: each profile bit drives 32
multiplier inputs at R = 4, and one weak gate drove a 6.4 fF wire for 111 ps.

The product stage now reduces each multiplier's partial-product array to two
rows and registers them (a 15-bit sum row and an 11-bit carry row). The
adder tree takes the 50 rows (50 to 17 to 6 to 2 to 1), so every stage holds
at most one 3:2 level and one carry-propagate adder, as the timing plan asks.
All 65,536 operand pairs were checked to give the product in the two rows.
The convolution's latency grew from 6 to 7 cycles, which nothing outside the
lane depends on.

=============================  ==================  ==================
lane_conv alone, R = 4         whole products      carry-save products
=============================  ==================  ==================
cells                          27,503              26,451
flip-flops                     3,204               5,106
smallest clock met, synthesis  about 555 ps        about 475 ps
placed WNS, no derate          -10.5 ps            +74.4 ps
placed WNS, 5% late derate     -44.7 ps            +44.6 ps
=============================  ==================  ==================

Both versions matched the arithmetic of the specification bit for bit in a
unit testbench at R = 2, 3 and 4. These were unit runs on the working tree
before commit 816e30b, with ideal clocks and no routing. Per-row copies of
the profile registers were not needed and were not added.
