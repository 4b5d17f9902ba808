Release 1.0
===========

Release 1.0 is commit 9a3f942. Its layouts are those of commit 0ccb502, with
the scan chains restitched in clock-tree order and hold repaired to 14 ps at
the top and 15 ps in the lane (``hold-padding.rst``). Later commits change
only documents, run records, the hand-off collection of per-mode SDC files
(already in 9a3f942) and the CI step list.

The run
-------

The release commit was cloned to a new folder with no ``build/``, and run as

.. code-block:: text

   make signoff handoff handoff-kit THREADS=8 SIGNOFF_RECORD=--record

which built both levels to GDS with the top's port ECO, ran the whole
sign-off of the lane and then of the top, flat timing, the four-state and
scan shift simulations, the floorplan and routed-figure checks, the late kit
update's ECO of both levels with its banned-cell check, equivalence proofs
and flat timing, the whole sign-off of both updated levels, and both sets of
hand-off views. It started at 04:09 UTC and ended at 07:02 with exit 0,
after 2 hours 53 minutes (10,353 s). A CI run of a later commit ran beside
the updated top's sign-off at low priority for 23 minutes of that time.

=============================================  ==========================  ==========
Step                                           Result                      Minutes
=============================================  ==========================  ==========
lane, synthesis to GDS and timing views        built                       2
lane, whole sign-off                           SIGNOFF PASS                19
top, synthesis to GDS with the port ECO        built                       3
top, whole sign-off                            SIGNOFF OPEN (mutants)      63
flat timing, four-state, scan shift, checks    pass                        1
kit update, kit derivation and ECO of both     pass, 0 banned cells left   3
updated lane, whole sign-off                   SIGNOFF PASS                19
updated top, whole sign-off                    SIGNOFF OPEN (mutants)      61
hand-off views of both kits                    built                       1
=============================================  ==========================  ==========

Minutes come from the times of each step's last output file.

CI
--

``.ci/run`` on a clean clone of the release commit, with CI's own PATH and an
empty home folder, passed in 21 minutes (1,259 s for ``make ci``, the mutant
check 1,056 s of it beside the flow) and built the same final DEF of both
closed levels and of the updated top as the release run.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS rast_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN lorcha_rast (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS rast_lane_kit: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN lorcha_rast_kit (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, faults, record

   OPEN  mutants      1 of 2 items passed, 1379 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
   flat.setup_ss_func                                 22.0  pass
   flat.hold_ff_func                                  11.4  pass
   flat_kit.setup_ss_func                             12.1  pass
   flat_kit.hold_ff_func                              11.6  pass
   four-state: PASS 28838 samples, 25 words sent, codes per lane 1019 1484 1030 503, 7 ring words returned
   scan: PASS 84 chains, 166 to 915 flops, a pattern of 1115 bits each
   banned cells: PASS

The "record" check did not apply, because each whole run wrote its figures
to ``signoff.csv`` (``--record``), and the frozen check applies only to the
updated levels.

The layouts that the clone built are byte for byte those of the working
build and of the CI run of 0ccb502 (final DEF and GDS of both levels).

Figures
-------

==========================================  ============  ============  ============  ============
Figure                                      lane          top           lane, kit     top, kit
==========================================  ============  ============  ============  ============
setup slack at SS (ps)                      +85.0         +66.0         +55.0         +56.2
hold slack, worst corner and mode (ps)      +9.0          +13.0         +10.6         +13.2
static IR drop                              0.45%         2.15%         0.45%         2.15%
power at TT, workload (mW)                  105.6         475.5         105.9         477.0
clock-pin slew at TT (ps)                   36.8          31.4          37.5          33.0
clock insertion, slowest clock at SS (ps)   276.8         558.4         284.6         578.9
cells, synthesized                          65,660        24,626        65,660        24,626
cells, placed (no tap, end or fill)         72,357        36,190        73,445        36,198
cell area (um2)                             11,480.5      5,979.5       11,528.5      5,979.9
utilization                                 68.9%         63.1%         69.0%         63.1%
die area (um2)                              26,169.6      186,922.7     26,169.6      186,922.7
DRC and router violations                   0             0             0             0
lines and branches covered                  99.8%, 99.3%  99.5%, 98.5%  99.8%, 99.3%  99.5%, 98.5%
mutants, all and control                    26/30, 19/20  24/30, 18/20  26/30, 19/20  24/30, 18/20
==========================================  ============  ============  ============  ============

Flat timing of the top with its four lanes gave setup +22.0 ps at SS and
hold +11.4 ps at FF in both modes, and +12.1 ps and +11.6 ps after the kit
update. The kit update swapped 1,088 cells in the lane and 8 at the top and
left none banned. The hand-off folders ``build/handoff`` and
``build/handoff_kit`` each hold GDS, LEF, Liberty and SPEF at SS, TT and FF,
netlists and per-mode SDC of both levels, with their checksums. The top's
figures with the lanes in (power, IR drop, area) use the lanes' views.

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

The release commit's ``signoff/pending`` holds the earlier wording of these
two rows; commit 9f48ee4 gave them the reasons above, with the same keys.
Figures that touch the SRAMs (their timing, power and IR drop) rest on the
SRAMs' typical views and are estimates. Everything else that the sign-off
command and the project's checks judge passed.

Pictures
--------

.. image:: img/lorcha_rast_release.png

.. image:: img/rast_lane_release.png

.. image:: img/lorcha_rast_kit_release.png

.. image:: img/rast_lane_kit_release.png
