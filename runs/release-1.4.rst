Release 1.4
===========

Release 1.4 mends commit acceptance after a ring reset that cut a commit,
and holds the scan shift and the chain, keep-out and layer checks to the
final layouts. The RTL change gives both levels new netlists, so both were
laid out again on the installed kit, then taken through the kit update's
ECO, and the 1.5 GHz grade was built again from synthesis on the updated
kit. This record gives the defect and its mend, the layout runs, the
sign-off runs that were made and what was left.

State of the record: the runs below were made in the working build on the
commits named, one whole sign-off at a time. The release run on a clean
clone, ``make signoff handoff handoff-kit handoff-1500``, was not made.
All six whole sign-offs and the project's checks ran; CI passed on a
clean clone of commit 479430d and built the six final DEFs that the
sign-offs judged, byte for byte (``ci-479430d.rst``).

Commit acceptance after a cut commit
------------------------------------

A ring reset cleared ``waiting`` in ``rast_calib``, the record of which
drive maps had still to load the pending table. A lane that had copied the
cut commit C still switched at its next band start, but the top accepted
the next commit N at once and loaded N's table into the pending bank, so
each lane's switch to C loaded N's table, and its switch to N the table of
N + 1. Where a lane's switch to C fell within two cycles of N's acceptance,
a drive map loaded the pending table in the cycle after it changed, which
the two-cycle multicycle path to the active tables does not time.

Each lane now drives ``lvl_pending``, high from its copy of a commit until
the ``lvl_switch`` of that commit has left the lane (``lane_ctrl``'s pending
bank busy). The drive maps register it beside the lane pins, ``rast_calib``
registers it once more and accepts a commit only when every lane's is low.
A drive map loads the pending table one cycle after its lane's
``lvl_switch``, and the lane's ``lvl_pending`` reaches the acceptance at
least three cycles after that load, so the table changes only after every
load of the earlier commit, with or without a ring reset. The next commit
waits at the top's node while a lane holds the cut commit, that is, until
that lane's next band start, or at once when it is idle.

The ``reset_ring`` run gained two parts (``tests/gen_cases.py``): a ring
reset 22 ring cycles after a commit C that every busy lane had copied, then
two table writes and commit N at the first ``ring_in_ready``, then six
writes and N + 1 as soon as N returned, each band checked; and the same
with C timed so that lane 0's switch to C falls in the core cycle after the
top could first take N. On the RTL before the mend (commit d0feef8) the
run failed on both, the four-state simulator with::

   ERROR: rtl/rast_calib.sv:129: [ProcAssertFail] concurrent assertion failed
   lane 3 band 13: crc 1ba51a64, expected d90970da (candidate 6 of 10)
   ERROR 43591.485 ns cycle 61052: lane 3 band 13 row 0 column 0: code 130, expected 149
   BENCH FAIL

and Verilator at the assertion. The CRC 1ba51a64 is C's profile mapped
through N's table. On the mended RTL every lane switches at bands 13, 14
and 15 with each commit's own table, and all twelve runs pass in both
simulators. The second part's codes cannot show a wrong table, since N
writes the table that C wrote, so it checks the assertion's timing alone;
its timing holds for the run's seed and ring clock and is not checked to
stay tuned when earlier parts of the run change.

Final-layout checks
-------------------

``make check-final``, ``make scan-shift-final`` and their ``-kit`` and
``-1500`` forms trace every chain from ``scan_in`` to ``scan_out`` in each
final database and shift it, and judge the keep-out and the layers on the
routed wires, patches and vias (record *Checks of the final layouts*). On the
layouts of this record:

=========================  ======  ========================  ========  =========  ===========
Layout                     Chains  Longest (own chains)      Flops     Shift      Keep-out
=========================  ======  ========================  ========  =========  ===========
lane, all three            18      915                       14,967    passes     n/a
top, all three             84      915 (806)                 8,740     passes     0 cells, 0
                                                                                  signal nets
=========================  ======  ========================  ========  =========  ===========

No chain ends on a synchronizer's first stage, and signal wires stay on M1
to M6 in the lane and M1 to M7 at the top. The lane holds one flip-flop
more than in release 1.3 (``lvl_pending``) and the top eight more (the
drive maps' registers of it and ``rast_calib``'s). ``make
test-final-checks`` and ``make test-final-checks-1500`` caught all nine
planted faults on these layouts.

Layout runs
-----------

Three changes to the flow were needed on the new netlists, each found on
the routed figures:

* the lane's repair took out the scan-out buffer of chain 4, which the tree
  stage's restitch needs, so every level now holds the scan-out buffers
  through placement repair, as the grade's lane and the top already did;
* detailed routing of the grade's lane left ``scan_in[0]`` into the first
  flip-flop of its chain 2.6 ps short of hold at FF (+11.1 ps on the global
  routes), so the grade's lane takes the input ports' ECO stage with its
  own hold margin of 15 ps; 98 delay buffers, hold +10.7 ps at FF, setup
  unchanged;
* flat timing of the grade failed six drive-code outputs by up to 14.1 ps,
  since the routed flat reference lay 22 ps earlier than the global
  routes' estimate (454.9 against 476.9 ps). A new ECO stage on the routed
  top of the grade (``flow/eco_outputs.tcl``) measures the reference and
  flat setup on the routed database, repairs the outputs with the other
  cells locked and the output registers allowed a stronger scan flip-flop,
  and routes again the 86 nets whose pins changed (25 cells): flat setup
  +4.2 ps. Threshold swaps alone, and sizing without the stronger
  flip-flops, had gained nothing.

Figures of the flow's own extraction (setup at SS, hold at FF):

============================  ==========  ===========  =========  =========  ==========  ========
Level                         Commit      Stage        Setup      Hold       Placed      Overflow
============================  ==========  ===========  =========  =========  ==========  ========
``rast_lane``                 479430d     route        +78.9 ps   +8.9 ps    72,100      0
``lorcha_rast``               479430d     port ECO     +86.6 ps   +13.4 ps   36,032      17
``rast_lane``, updated        479430d     kit ECO      +35.7 ps   +11.3 ps   73,324      n/a
``lorcha_rast``, updated      479430d     kit ECO      +77.4 ps   +13.5 ps   36,039      n/a
``rast_lane_1500``            479430d     port ECO     +27.9 ps   +10.7 ps   74,746      0
``lorcha_rast_1500``          479430d     output ECO   +20.1 ps   +13.5 ps   36,652      11
============================  ==========  ===========  =========  =========  ==========  ========

The updated lane loses 43 ps of setup in the kit update's ECO, where
release 1.2's lost 30; it keeps +35.7 ps.

Sign-off
--------

Each whole sign-off ran alone with ``THREADS=8`` and ``SIGNOFF_RECORD=--record``
(``make signoff-LEVEL``, ``make signoff-kit-eco``, ``make signoff-LEVEL_1500``):

=============================  ===========  ===========  ========
Run                            Started      Ended        Minutes
=============================  ===========  ===========  ========
``rast_lane``                  17:03        17:24        21
``lorcha_rast``                17:24        18:28        64
``rast_lane_kit``              18:28        18:48        20
``lorcha_rast_kit``            18:48        19:50        62
``rast_lane_1500``             19:50        20:12        22
``lorcha_rast_1500``           20:12        21:22        70
=============================  ===========  ===========  ========

.. code-block:: text

   SIGNOFF PASS rast_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN lorcha_rast (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS rast_lane_kit: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN lorcha_rast_kit (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS rast_lane_1500: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN lorcha_rast_1500 (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, faults, record

Every input that each report lists (layouts, netlists, constraints, RTL,
testbench and cases) equals the file of commit 479430d byte for byte. The
top is open on the mutant check alone: the draw and its six survivors are
those of release 1.3, 24 of 30 and 18 of 20. Against release 1.3's run:

=============================  ======================  ======================
Figure (sign-off)              Release 1.3             Release 1.4
=============================  ======================  ======================
lane setup / hold              +85.0 / +9.0 ps         +83.3 / +6.2 ps
top setup / hold               +60.6 / +13.0 ps        +96.3 / +12.8 ps
updated lane setup / hold      +55.0 / +10.6 ps        +45.3 / +8.5 ps
updated top setup / hold       +55.1 / +13.4 ps        +81.2 / +13.3 ps
grade lane setup / hold        +34.5 / +10.4 ps        +33.2 / +8.5 ps
grade top setup / hold         +10.9 / +12.1 ps        +20.8 / +12.4 ps
grade top port skew            27.2 ps                 25.1 ps
grade lane / block power       112.9 / 509.5 mW        113.2 / 510.1 mW
lane / block power at TT       105.6 / 475.7 mW        105.4 / 475.0 mW
lane / top IR drop             0.45% / 2.14%           0.45% / 2.14%
lane / top clock-pin slew      36.8 / 33.3 ps          32.3 / 34.6 ps
lane / top placed cells        72,357 / 35,935         72,100 / 36,032
lane / top synthesized cells   65,660 / 24,626         65,475 / 24,680
=============================  ======================  ======================

The lane synthesizes to 185 fewer cells with one flip-flop more, a change of
synthesis's result on the new netlist, not of a unit.

During the top's sign-off a check run with four threads rebuilt both
1.4 GHz levels, since the flow's stamps hold the thread count; every output
came out byte for byte the same, and the sign-off's input hashes equal the
files, so the run stands.

Project checks
--------------

Every project check below ran on the layouts of this record, on commit
479430d's scripts, with ``THREADS=8`` unless a first run with 4 stands:

======================================================  ==========================================
Check                                                   Result
======================================================  ==========================================
flat timing, 1.4 GHz (``make flat``)                    setup +78.9 ps at SS, hold +10.1 ps at FF;
                                                        shift +374.2 / +10.1 ps
flat timing, updated kit (``make headroom-kit``)        setup +35.7 ps, hold +11.3 ps;
                                                        shift +364.1 / +11.3 ps
flat timing, grade (``make flat-1500``)                 setup +4.2 ps, hold +10.7 ps;
                                                        shift +244.7 / +10.7 ps
equivalence of the final netlists                       proved at both levels on both kits and in
                                                        the grade
four-state reset simulation, RTL and netlists           pass, 32,807 samples (both grades)
scan shift, placed databases                            pass, 84 chains, 166 to 915 flip-flops
scan shift, final databases                             pass in all six
floorplan check, placed and final                       pass on both grades' placed layouts and on
                                                        all six final layouts
faults planted for the final-layout checks              9 of 9 caught (installed kit and grade)
routed-figure checks (``make check-route``, ``-1500``)  pass
banned cells of the updated kit in the grade            0
mutant proofs (``make formal``)                         11 of 11 as expected
survivors beside the RTL (``formal/beside.py``)         168 runs, no difference at a top output;
                                                        the two ``request_read`` survivors change
                                                        only ``lvl_level`` while ``lvl_valid`` is 0
design-rule headroom, both kits and the grade           written; worst signal-net slew of the
                                                        updated top 199.8 ps, 37.6% under the limit
======================================================  ==========================================

Open items and weaknesses
-------------------------

* The release run on a clean clone was not made; the sign-offs ran in the
  working build, one at a time, and CI rebuilt the same six final DEFs.
* The top's mutant check stays open in every configuration, 24 of 30 where
  26 are needed, with the same survivors and proofs as release 1.3
  (``signoff/pending``). The design as a whole is not signed off.
* After a ring reset that cut a commit, the next commit waits at the top's
  node until every lane that copied the cut commit has applied it, at its
  next band start or at once when idle. With a lane's frame open and the
  stream stopped it waits until trapezoids come; the documents say so.
* A node that copies a commit while a ring reset returns its staging
  registers to their defaults can copy the defaults or a mix of both, as
  the specification states; the mend does not change that race.
* The ``reset_ring`` run's second cut commit checks the assertion's timing,
  but its codes cannot show a wrong table, since N writes C's table. Its
  timing was tuned for the run's seed and ring clock with a probe that is
  not committed, and nothing fails when a change to the earlier parts of
  the run moves it off the cycle that matters.
* In the ``reset_ring`` run ``ring_in_ready`` stays high for one ring cycle
  about two to three ring cycles into a ring reset, within the six cycles
  that the interface now gives.
* The grade's flat setup is +4.2 ps, after the output ECO, against +12.2 ps
  in release 1.3; the stage depends on the routed reference, which moved
  22 ps from its global-route estimate.
* The updated lane loses 43 ps of setup in the kit update's ECO (release
  1.2: 30 ps) and keeps +45.3 ps at sign-off.
* Crosstalk is not analysed by the sign-off, and the probe of release 1.3
  was not repeated on these layouts.
* A probe of the lane alone, fed straight at its pins by a harness that is
  not committed, found it waiting at a count of 700 with random one-word
  trapezoids at *R* = 4, and at 720 at *R* = 3; through the top's queue such
  bands do not occur, and ``make render-probe`` judges the budgets through
  the top.
  The model's budget count and the workload generator do not apply the
  rule that counts a one-word trapezoid twice.
