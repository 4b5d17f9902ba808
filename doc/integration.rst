=======================
LORCHA-RAST integration
=======================

``lorcha_rast`` is a hard block of 671.490 x 278.370 um that holds four hardened
``rast_lane`` partitions. The chip carries four copies, one for each beam
group. Each copy takes trapezoids from the fracturing block at its west edge
and sends drive codes to the modulator link from its north edge. The port
tables and register map are in the LORCHA-RAST interfaces document.

Clocks
------

=============  ===========  ==========================================================
Clock          Period       Notes
=============  ===========  ==========================================================
``clk``        0.714 ns     core clock, south edge
``ring_clk``   10 ns        configuration ring, south edge, asynchronous to ``clk``
=============  ===========  ==========================================================

In the shift mode (``scan_en`` = 1, ``test_mode`` = 1) both clocks run at
10 ns. At SS the clock tree's insertion delay is 489 to 511 ps at the top's
``clk`` registers and from 411 ps at the lanes' registers, and 555 to 567 ps
at the ``ring_clk`` registers (routed layouts of commit bccf7ef). The port
budgets count from the mean clock arrival.

Resets
------

``rst_n`` (core) and ``ring_rst_n`` (ring) are active low, asserted
asynchronously and synchronized inside the block. Each may be asserted alone
or with the other, in any order, with both clocks running. ``trap_ready`` and
``dc_valid`` fall within six core cycles of ``rst_n`` falling.

==============  ============================  ====================================================
Reset           Minimum length                After release
==============  ============================  ====================================================
``rst_n``       32 ``ring_clk`` periods,      ``trap_ready`` within 270 ``clk`` cycles,
                320 ns                        ``ring_in_ready`` within 8 ``ring_clk`` cycles
``ring_rst_n``  16 ``ring_clk`` periods,      ``ring_in_ready`` within 8 ``ring_clk`` cycles
                160 ns
==============  ============================  ====================================================

At power-up hold both resets for their minimum length after both clocks are
stable. A core reset keeps the staged configuration, so the host needs only a
commit afterwards. A ring reset returns the staged configuration to its
defaults, so the host writes it again and commits it. That commit also
brings every lane's table back in step with its profile when the ring reset
cut a commit.

Port timing
-----------

Input and output delays count from the mean clock arrival. Every port is
driven by or drives a BUFx4 equivalent, with a 5 fF load. The block's own
sign-off takes that mean over the top's registers, since the lanes' registers
lie inside their timing views. Flat timing takes it over the lanes' registers
too, which arrive earlier, so the reference moves about 17 ps earlier at FF.
Every input path keeps at least 30 ps of hold in the top alone, so it holds
with either reference.

==================================================  ===========  =================
Ports                                               Direction    Delay
==================================================  ===========  =================
``trap_valid``, ``trap_data``                       in           320 ps
``trap_ready``                                      out          320 ps
``dc_valid``, ``dc_band_start``, ``dc_code``        out          355 ps
``ring_in_valid``, ``ring_in_data``                 in           4 ns
``ring_in_ready``, ``ring_out_valid``               out          4 ns
``ring_out_data``                                   out          4 ns
all ports in the shift mode                         in, out      4 ns
==================================================  ===========  =================

Drive codes leave registers with 339 ps to the pin after the 20 ps setup
uncertainty. The modulator link must accept every valid code, because there
is no ready. ``rst_n``, ``ring_rst_n``, ``scan_en`` and ``test_mode`` are
asynchronous or static.

Pins and placement
------------------

================================================  ======  ======================================
Pins                                              Edge    Layer and order
================================================  ======  ======================================
``trap_*``                                        west    M4, beside the south strip (y below 97 um)
``ring_*``                                        west    M4, above the trapezoid pins
``dc_*``                                          north   M7, beam order, beam 0 at the west
``clk``, ``ring_clk``, resets, ``scan_*``         south   M5, clear of the keep-out
``test_mode``                                     south   M5, clear of the keep-out
================================================  ======  ======================================

A keep-out of 20 x 20 um on the south edge, at x = 248.1 to 268.1 um and
y = 0 to 20 um, is left free for the chip's process and thermal monitor. The
block has no cell, macro or signal wire there. The block routes signals on M1
to M7 and uses M8 and M9 for power, and the chip routes no signal over it.

Power
-----

The block takes VDD and VSS from the chip's bumps, one VDD and one VSS bump in
every 50 um of each direction, on its M9 straps. The static IR-drop budget
inside the block is 3% of the supply, 2.5% in the top level and 0.5% inside a
lane. The SRAMs draw 164 mW in all (four lanes of 35 mW, four queues of 6 mW),
and the block's total power comes from the sustained workload's activity in
sign-off. Figures that rest on the SRAMs' typical timing views are estimates.

Test
----

Every flip-flop is on a scan chain. There are 84 chains (``scan_in[83:0]``,
``scan_out[83:0]``), each within one clock domain and at most 1,000 flip-flops
long. Chains 0 to 9 and chains 10 and 11 are the top's ``clk`` and ``ring_clk``
chains, and lane *l* uses chains 12 + 18l to 29 + 18l, the last two of them on
``ring_clk``. ``test_mode`` bypasses the reset synchronizers, and ``scan_en``
or ``test_mode`` opens every clock gate. In the functional mode both are tied
to 0.

Hand-off views
--------------

========================  ==============================================================
View                      Content
========================  ==============================================================
GDS                       the block with both levels merged
LEF                       abstract of ``lorcha_rast``, and of ``rast_lane`` for reuse
Liberty                   timing models of ``lorcha_rast`` and ``rast_lane`` at SS, TT and FF
netlist                   Verilog netlists of both levels after routing, with scan
SPEF                      parasitics of both final layouts
SDC                       constraints of the functional and shift modes
========================  ==============================================================

``make handoff`` builds every view from a clean checkout into
``build/handoff``, with a SHA256SUMS file. ``make handoff-kit`` builds the
same views of both levels after the late kit update into
``build/handoff_kit``, with the timing views and parasitics on the updated
kit's extraction. The SDC files read the chain counts
from ``rtl/rast_pkg.sv`` and the mean-arrival procedure from the sign-off
command's ``sdc.tcl``, and take the mode from ``SIGNOFF_MODE`` (``func`` or
``shift``).
