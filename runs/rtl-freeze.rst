RTL freeze
==========

The RTL is frozen at commit 12191cb. That commit's change was the last one
that the sign-off runs called for: the pending-table assertion in
``rast_calib`` had fired in gate simulation from an all-ones start, before
the first reset. The whole sign-off runs of both levels since then needed no
RTL change. From here on, an RTL change needs a reason from a report, a
review or a failing test, given in its commit message and in a run record.

Synthesis of the frozen RTL
---------------------------

Synthesis of the lane does not depend on the layout. The top is synthesized
against the slow timing view of the routed lane, so its count moves a
little whenever the lane is rebuilt. The figures below come from the build
of commit db910f7, whose lane is the one that signed off.

=================  ===========  ============  ====================
Level              Cells        SRAMs         Cell area (synth.)
=================  ===========  ============  ====================
``rast_lane``      65,660       9             9,809.8 um2
``lorcha_rast``    24,691       4             4,221.9 um2
whole block        287,331      40
=================  ===========  ============  ====================

Outline
-------

At 62% utilization, as the specification defines it (synthesized cell area
and macro area over the core area, the lanes counted by their outline at the
top), the outlines are these. The top's comes to 61.9% once its sides are
rounded to whole sites and rows. The flow now takes the core outline of each
level from ``flow/settings.tcl`` and no longer derives it from each new
netlist, so the die stays as below.

=================  =========================  =========================  ===============
Level              Die (um)                   Core (um)                  Die area
=================  =========================  =========================  ===============
``rast_lane``      145.314 x 180.090          143.154 x 177.930          26,169.6 um2
``lorcha_rast``    671.490 x 278.370          669.330 x 276.210          186,922.7 um2
=================  =========================  =========================  ===============

Tests at the freeze
-------------------

============================  ======================================  ==================
Check                         Result                                  Run
============================  ======================================  ==================
bench, 11 runs                every run passes at both levels         lane sign-off
coverage                      lines 99.8%, branches 99.3%             lane sign-off
mutants, lane                 26 of 30, 19 of 20 in control (pass)    lane sign-off
mutants, top                  24 of 30 (open, 85% needed)             CI
============================  ======================================  ==================

The six survivors at the top are set out in ``mutants.rst``. Each changes
no output under any legal input by the argument given there, so no test can
catch it, and the top's mutant check stays open in ``signoff/pending``.
Coverage now runs in CI with the bench and the mutants.
