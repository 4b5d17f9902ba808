Trial of the late kit update on the routed lane
===============================================

The rule release after closure bans every xp33 cell and every AOI or OAI
cell of four or more inputs, and raises wire capacitance on M1 to M7 by 10%.
It was tried on the lane's database from the first clock tree and routing
trial, to measure the setup loss that closure must keep in reserve at
SS. The top has no routed database yet and was not tried.

Updated kit
-----------

``scripts/derive_kit.py`` writes the updated platform into a build folder,
with every file of the installed platform linked except the two it changes.
In the router's RC (``setRC.tcl``) the capacitance of M1 to M7 rises by 10%,
and so do the signal and clock wire estimates, which stand for those layers.
The technology LEF has no CAPACITANCE or EDGECAPACITANCE statement, so it is
linked unchanged. In the extraction rules the coupling and fringe
capacitance of every OVER, UNDER, OVER-UNDER and DIAGUNDER table of M1 to M7
rises by 10% (210 tables, 2,005 rows). The spacing and resistance columns
stay, and so do the RESOVER tables, which hold resistance only. The DRC and
LVS decks are untouched.

The banned cells are found in the kit's cell LEFs and TT Liberty files. An
AOI or OAI cell is one whose single output falls in every input and which is
neither a NAND nor a NOR of all of them. Its inputs are counted from the
Liberty pins. The list holds 180 cells, 45 in each of the four Vts (L, R,
SL and SRAM). Of these, 120 have xp33 in the name and 152 are AOI or OAI
cells of four or more inputs, A2O1A1I and O2A1O1I among them, and 92 are
both. Examples are
``AOI22x1_ASAP7_75t_L``, ``OAI22x1_ASAP7_75t_SL``, ``AOI211xp5_ASAP7_75t_R``,
``O2A1O1Ixp5_ASAP7_75t_SRAM``, ``A2O1A1Ixp33_ASAP7_75t_L`` and
``NAND2xp33_ASAP7_75t_L``. For each banned cell the script also lists an
exact replacement in the same Vt, checked by truth table. It is the same
function at another drive, the complementary AO or OA cell followed by an
inverter, or (for A2O1A1I and O2A1O1I) an AO21 or OA21 followed by a NAND2 or
NOR2. A2O1A1O1I, OAI32, OAI321 and OAI322 have no exact replacement of two
cells. They are all xp cells, which the flow never uses.

Swap and repair
---------------

``flow/eco_swap.tcl`` found 1,200 banned instances and replaced all of them
by an AO or OA cell at the old place and an inverter beside it. It then
legalized with every other cell locked, took out the wires of the 4,387 nets
whose pins had changed or moved, and rerouted them incrementally. Repair on
the new RC followed, with sizing and buffering only, and a second
incremental route of 3,275 nets. The outline, the pins and the SRAMs
kept their places. The script compares them with the start and stops if
any has moved.

============================  ==========  ======  ===========  ======  =======
State                         Setup SS    TNS SS  Hold FF      Cells   Banned
============================  ==========  ======  ===========  ======  =======
routed trial, installed kit   +36.8 ps    0       +6.3 ps      73,540  1,200
new RC, before the swap       +30.9 ps    0       +7.4 ps      73,540  1,200
after the swap                +6.2 ps     0       +7.2 ps      74,740  0
after repair                  +6.0 ps     0       +9.6 ps      76,058  0
============================  ==========  ======  ===========  ======  =======

.. code-block:: text

   banned_instances_before 1200
     AOI211x1_ASAP7_75t_L 14
     AOI211x1_ASAP7_75t_SL 1
     AOI221x1_ASAP7_75t_L 2
     AOI221x1_ASAP7_75t_SL 2
     AOI22x1_ASAP7_75t_L 21
     OAI22x1_ASAP7_75t_L 1157
     OAI22x1_ASAP7_75t_SL 3
   banned_instances_after 0
   router_violations 0
   antenna_violations 0

Setup loss
----------

The worst slack falls by 30.6 ps, but that understates the loss, because
the worst path after the update was not the worst before. Each setup
endpoint at SS was compared before and after. Among the 1,287 endpoints with
less than 100 ps of slack on the installed kit, the loss was as follows.

=========================  ========  ===============  ========
Change                     Median    99th percentile  Worst
=========================  ========  ===============  ========
new RC alone               5.1 ps    12.1 ps          14.7 ps
new RC and the swap        5.8 ps    40.1 ps          62.5 ps
=========================  ========  ===============  ========

Over all 30,706 endpoints the RC change alone cost at most 34.7 ps, on
paths with ample slack. The worst loss fell on the renderer's
``p1_right_seven`` registers, from +68.7 to +6.2 ps. Its path now runs
through four swapped cells, each an AO or OA cell and an inverter.

.. code-block:: text

   Fanout    Cap   Slew  Delay   Time   Description
        1    0.8   16.3   38.0  595.6 v u_render._26253_/Y (AO22x1_ASAP7_75t_L)
        3    1.7   24.8   17.4  613.1 ^ u_render._26253__out/Y (INVx1_ASAP7_75t_L)
        1    0.7   14.4   30.9  914.7 v u_render._29467_/Y (OA22x2_ASAP7_75t_L)
        1    0.8   14.1   11.5  926.2 ^ u_render._29467__out/Y (INVx1_ASAP7_75t_L)
                                  6.0   slack (MET)

Repair had no setup miss to work on, so it left setup where the swap left
it. A second run of the same script with a setup margin of 36.8 ps (the installed
kit's worst slack) brought the worst slack back to +35.2 ps. It resized 77
cells, 66 of them from LVT to SLVT. The lane holds 1.4% SLVT, so it had room
for that. A design closed with most of its SLVT share in use would not.

The higher capacitance slows the fast paths too, so hold at FF improved.
Hold repair aimed at the 7.4 ps of hold slack that the database had on the
new RC. One endpoint was below it, yet the repair added 1,318 hold buffers.
The ECO's hold step needs a second look before it runs on a closed
database.

The netlist of the ECO (after repair) was compared with the routed
netlist by Yosys and ABC's ``cec``, with every register, clock gate and SRAM
cut out and its pins matched by instance name, and the cells modelled from
the TT Liberty. The two were equivalent. The same comparison failed on a
copy in which one AO22 had been turned into an OA22.

The whole ECO, with four extractions, two incremental routes and repair,
took 36 s on 4 threads and 2.9 GB.

Reserve
-------

These figures support a setup reserve of 65 ps at SS, the worst endpoint
loss of 62.5 ps rounded up. A path closed at that margin then meets timing after the update
without any repair. The 99th percentile loss (40 ps) would serve only if the
ECO's repair can win back the rest, which the margin run shows for the lane
at its present SLVT share.

Second trial, both levels
-------------------------

The trial ran again on the routed databases of both levels built at commit
4efd523, whose repair already aims at a setup reserve, with the ECO script of
commit cffd127. That script repairs hold only where an end misses it: the
earlier repair to a margin added 1,318 buffers to the lane, and on a trial
top built from the same flow it added 3,354 to ends that met hold. The top's
trial reads the lanes' views from the installed kit.

============================  ==========  ===========  ======  =======
Lane                          Setup SS    Hold FF      Cells   Banned
============================  ==========  ===========  ======  =======
routed, installed kit         +88.8 ps    +17.3 ps     83,079  1,089
new RC, before the swap       +87.0 ps    +18.4 ps     83,079  1,089
after the swap                +65.5 ps    +17.2 ps     84,168  0
after repair                  +65.5 ps    +17.2 ps     84,168  0
============================  ==========  ===========  ======  =======

============================  ==========  ===========  ======  =======
Top                           Setup SS    Hold FF      Cells   Banned
============================  ==========  ===========  ======  =======
routed, installed kit         +62.7 ps    +17.2 ps     45,152  19
new RC, before the swap       +56.1 ps    +18.1 ps     45,152  19
after the swap                +56.1 ps    +17.5 ps     45,171  0
after repair                  +56.1 ps    +17.5 ps     45,171  0
============================  ==========  ===========  ======  =======

Neither level needed repair, no hold end missed, and the router reported
no violation. The loss per endpoint with less than 700 ps of slack, which
takes in every endpoint of the core clock and none of the ring clock, was as
follows (``scripts/eco_loss.py`` on each trial's reports).

==========================  ===========  ========  ===============  ========
Level, change               Endpoints    Median    99th percentile  Worst
==========================  ===========  ========  ===============  ========
lane, RC alone              29,979       1.7 ps    14.0 ps          21.2 ps
lane, RC and swap           29,979       1.6 ps    20.5 ps          39.8 ps
top, RC alone               17,172       2.9 ps    18.8 ps          29.1 ps
top, RC and swap            17,172       2.8 ps    19.0 ps          29.1 ps
==========================  ===========  ========  ===============  ========

The top's worst loss fell on ``g_column[3].u_clip.push_word[44]``, at the
end of the broadcast along the strip. The top's reserve is therefore
30 ps, and the lane keeps the 65 ps that the first trial called for.

Not run
-------

Sign-off was not run on the ECO's database, and
its timing rests on the flow's own extraction. Sign-off's own equivalence
check was not run either. The SRAMs have typical timing views only, so
every figure above is an estimate.
