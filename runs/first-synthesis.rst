First full-size synthesis
=========================

The first synthesis of the whole RTL at R = 4, against the SS LVT Liberty at
the 714 ps clock, decided the sizing parameter and the scan chain counts.

Cell counts
-----------

The figures below come from ``scripts/cell_counts.py`` on the synthesized
netlists of the tree that became commit 816e30b (carry-save products
included).

=================  ========  ==========
Unit               Cells     Registers
=================  ========  ==========
``u_conv``         26,773    5,110
``u_render``       17,093    3,726
``u_buffer``       10,233    2,519
``u_window``       6,539     1,756
``u_quant``        2,837     945
``u_ctrl``         852       330
``u_ring_node``    796       387
rest of the lane   686       193
``rast_lane``      65,809    14,966
``lorcha_rast``    22,562    7,693
=================  ========  ==========

Four lanes and the top give about 286,000 standard cells, against the
planned 290,000. R = 4 is the top of the accepted range and lies nearest the
plan, so ``ROWS_PER_BAND`` stays at 4. The lane came within 1% of the
plan's 65,000 cells. The top came in under its estimate of 30,000.

Scan chains
-----------

The lane holds about 14,650 ``clk`` and 350 ``ring_clk`` flip-flops. The 11
``clk`` chains first reserved could not hold them at 1,000 flip-flops each,
so the lane now has 16 ``clk`` chains and 2 ``ring_clk`` chains, one more than
the limit needs in each domain. The top first had 9 and 2. After the top's
timing fixes added pipeline registers it held about 8,000 ``clk``
flip-flops, and it now has 10 and 2. The scan ports number 84.

Not checked here
----------------

Synthesis timing was read from the tool's own estimate only. Placement
judges timing (see the placement records).
