Mutants
=======

The mutant check runs the eleven bench runs with one mutant at a time in the
RTL. At the top it draws 30 mutants over all modules and 20 in control logic.

After the first passing bench the top caught 24 of 30 over all modules and 17
of 20 in control logic. The ``dense`` run then gained a frame of 26 bands in
which the last word of band n + 1 is held back until band n - 1 reaches a
chosen output column, so that every lane sees each wait from 1 to 16 cycles
between bands. That catches the control survivor in the quantizer's error
store write (``lane_quant.sv``, the store write condition), which only shows
when a store write meets a store read, after a wait of exactly 2 or 10
cycles. The ``commit`` run gained a second commit sent right after the first
returns, while the lanes still use the first.

=====================  ============  ============
Top, draw of seed 0    all modules   control
=====================  ============  ============
first passing bench    24 of 30      17 of 20
with the longer runs   24 of 30      18 of 20
bar                    26 of 30      14 of 20
=====================  ============  ============

The lane, tested through the top's bench with its own draw, caught 26 of 30
and passed.

Survivors at the top
--------------------

Each survivor below was read against the RTL, and each was also built by hand
into a copy of the RTL (the quantizer's in every row of every lane) on which
all eleven runs passed. That is evidence, not a proof. The proof step of the
check did not settle them at this design's size.

* ``lane_quant.sv``, the saturation limits of rows 1 to 3 (three mutants).
  Comparing every pair of (dose plus downward error, carried error) at the
  RTL's widths against the original gives a difference only for a sum of 382
  with a carry of 124 or more. Below the first row a downward error of 127
  needs a split of 7, and the carry is then at most 0. A signed compare with
  zero depends only on the sign bit.
* ``lane_buffer.sv``, the reset value of ``request_read`` (inverted, or the
  reset lost). The stray reads in the 11 cycles after reset lose their port
  to the 256-cycle clear and carry no column tag, and the window registers
  that they write are rewritten by each band's own reads before use.
* ``lane_error_store.sv``, the reset value of ``write_pending``. It only
  rewrites the last stored word, and the first band after a core reset does
  not read the store and rewrites all 128 words before the second band reads
  any.
* ``rast_calib.sv``, the reset term of the pending bank's clock gate. The
  stale pending table and enables reach nothing until the next commit is
  accepted, which loads them first. A lane could switch without that only if
  a commit stayed on the ring through the reset's release, which the minimum
  core reset of 32 ring cycles rules out.

These stand open in ``signoff/pending``. Another draw (``--seed``) was not
tried.

Third attempt: every cycle, directed runs and proofs
----------------------------------------------------

This attempt took each survivor in turn and asked three things: whether it
changes any output in any cycle, valid or not; whether a legal input sequence
reaches it; and, where none does, whether a proof on the smallest group of
modules that masks it can show that.

Every output in every cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each survivor was written by hand into a copy of the RTL in ``build/``, with
the copy's modules renamed, and simulated beside the unchanged RTL under the
testbench's stimulus (``python3 formal/beside.py``, with the changes of
``formal/mutants.py``). A copy places the mutant in every lane rather than
in the one lane of the draw. Every port of ``lorcha_rast`` and the ``lvl_*``, ``trap_ready`` and ring
ports of each lane were compared at both edges of each clock, in all twelve
runs, from an all-zero and from an all-one start. As a control, a drive-code
reset value of all ones built the same way differed in ``dc_code`` while
``dc_valid`` was 0 in every run.

=====================================  ===========  ===============================================
Survivor                               Top outputs  Lane outputs
=====================================  ===========  ===============================================
``lane_buffer`` ``request_read``       none         ``lvl_level`` while ``lvl_valid`` is 0, in 9 of
reset inverted                                      the 12 runs from the all-one start (at most
                                                    1,942 cycles in one lane), none from all-zero
``lane_buffer`` ``request_read``       none         none
reset lost (control draw)
``lane_quant`` row 1 limit, bit 2      none         none
``lane_quant`` row 2 test, bit 3       none         none
``lane_quant`` row 3 limit constant    none         none
``lane_error_store``                   none         none
``write_pending`` reset value
``rast_calib`` pending gate reset      none         none
=====================================  ===========  ===============================================

.. code-block:: text

   buffer_read_reset_inverted workload start 1: u_lane0.lvl_level: 0 cycles with valid, 1671 without
   buffer_read_reset_inverted random start 1: u_lane0.lvl_level: 0 cycles with valid, 1942 without
   168 runs, 0 with a failing bench

No survivor changes an output of ``lorcha_rast`` in any cycle of any run. The
one difference is the inverted ``request_read`` reset: for 11 cycles after a
core reset the buffer answers window reads that were never issued, with stale
read data, and the window registers that take them feed the convolution and
the quantizer while no column is valid. The interface gives ``lvl_level`` no
meaning while ``lvl_valid`` is 0, and the drive map loads a code only with a
valid level, so the top masks it.

The interface now gives the value of every output while its valid is 0
(section "Outputs while their valid is 0"), and the testbench checks it in
every such cycle: a lane's codes read 0 from a core reset until its first
valid code and then hold, ``dc_band_start`` is 0, and ``ring_out_data``
holds the last returned word (commit 80e4340). Each check was seen to fail
on a bad design: a drive-code reset value of all ones fails every run in
cycle 7, and a ring output register loaded in every cycle fails every run at
the first gap between ring words. They catch none of the six, because none
changes those outputs.

Directed run
~~~~~~~~~~~~

The ``reset_sweep`` run (commit b9f47ec) goes where the survivors act.
Stripes of full coverage with the default profile drive the carried error to
127 under split 0 and the downward error to 127 under split 7, which gives
the row below a dose plus downward error of 382, the first half of the row 1
condition. The split changes between bands in traffic and between frames
while the lanes are idle. A core reset of exactly its minimum length then
falls in each of 30 ring cycles after a commit enters the ring, with a table
and profiles other than the defaults already pending, and another in each
of ten core cycles around an error store write, each followed by a checked
frame whose second band reads the store. The run passes in 3.7 s. With each
survivor beside the RTL it shows no difference at any top or lane output.

Proofs
~~~~~~

``make formal`` (``formal/run.py``) builds a miter for each survivor but the
two ``request_read`` mutants: the module as it is and a mutated copy, fed the
same inputs from a start of zeros, with their outputs compared, or for row 1
the results of that row. Signal correspondence (abc ``scorr``)
first merges what provably stays equal, and ``pdr`` proves the rest, or
``iprove`` where nothing sequential is left. Where a proof needs input rules,
the miter checks only while every rule has held, and each rule is named in a
comment with the section of the specification it comes from. Each proof has
a partner run that must fail, against a mutant that does change an output or
with a rule dropped, which abc's ``bmc3`` searches. An undecided proof, a
missing tool or a partner run that does not fail makes the target fail. At
commit d084658 the target passes in 2.5 minutes:

.. code-block:: text

   ok   quant_row1_over_limit: expected pass, pass (Property proved.  Time =    24.65 sec)
   ok   store_pending_reset: expected pass, pass (Property proved.  Time =   145.62 sec)
   ok   calib_gate_reset: expected pass, pass (Property proved.  Time =    19.18 sec)
   ok   quant_row1_without_split_rule: expected fail, fail (counterexample in frame 9)
   ok   store_without_written_rule: expected fail, fail (counterexample in frame 9)
   ok   calib_without_load_rule: expected fail, fail (counterexample in frame 1)
   11 passed, 0 failed
   FORMAL PASS


=============================  ====================  ======================================  ======================  ==============================
Survivor                       Group                 Rules                                   Result                  Run that must fail
=============================  ====================  ======================================  ======================  ==============================
``lane_quant`` row 2 test,     ``lane_quant``        none                                    proved: ``scorr``       row 2 sign bit stuck at 0:
bit 3                                                                                        leaves no register,     counterexample in frame 5
                                                                                             ``iprove`` unsat
``lane_quant`` row 3 limit     ``lane_quant``        none                                    proved, as above        row 3 limit 0 in place of 128:
constant                                                                                                             counterexample in frame 13
``lane_quant`` row 1 limit,    ``lane_quant``        first cycle in reset; split stable      proved by ``pdr``,      row 1 sign bit stuck at 0:
bit 2                                                while a switch flag is in the lane      25 s, on row 1's        counterexample in frame 8,
                                                     (Lane internal interfaces); a switch    results                 and without the split rule in
                                                     only with a band start or as an idle                            frame 9
                                                     token, a band from its start to
                                                     column 1023 (Bands, frames and the
                                                     lane output)
``lane_error_store``           ``lane_error_store``  first cycle in reset; reads and writes  proved by ``pdr``,      without the rule on written
``write_pending`` reset        with one bit of one   each at most once in eight cycles, a    146 s                   words: counterexample in
                               word of its SRAM      read used only when its word was                                frame 9
                                                     written since the core reset
                                                     (Quantizer, Core reset alone); write
                                                     address and data held from one request
                                                     to the next
``rast_calib`` pending gate    ``rast_calib`` with   first cycle in reset; functional mode;  proved by ``pdr``,      without the load rule:
reset                          its synchronizer and  no drive map loads the pending table    19 s                    counterexample in frame 1
                               clock gate            after a core reset before the top has
                                                     accepted a commit (Commit, Core reset
                                                     alone)
``lane_buffer``                none                  none                                    not attempted           none
``request_read`` reset (2)
=============================  ====================  ======================================  ======================  ==============================

The row 2 and row 3 mutants need no rule at all. In row 2 the mutant sets
bit 3 of a nine-bit signed sum before its compare with zero, which reads only
the sign bit. In row 3 the saturated limit of 144 in place of 128 can make the
low test wrap only for a carried error of 112 or more, and the low test is
used only when the under test holds, which with the same sum needs a carried
error of -4 or less. The sign-off command's own proof step did not settle
either at the size of the whole design.

The row 1 mutant sets bit 2 of the over limit, which moves the over test by
4 where that changes no level or error, except where the limit is 128 and
the carried error is 124 or more, when the test wraps. A limit of 128 needs a
dose plus downward error of 382, so a downward error of 127 from row 0, which
only split 7 gives, and under split 7 row 1 carries at most 0. While no
column is valid, though, row 1 can still hold a carry of 127 from a band
under split 0 when an idle switch token brings split 7, and its results can
then differ. A miter on every output of the quantizer stayed undecided after
900 s of ``pdr``. The proof therefore compares row 1's results for every
valid column. Rows 2 and 3, the deskew and the store write are the same
logic in both copies and take row 1's results into a valid column only from
the same valid column, which carries the equality to the outputs.

The store mutant writes the word that the quantizer last held for a write in
every cycle of a core reset and in the first cycle after it. The first band
after a core reset is the first of a frame, ignores what it reads and writes
every word before the second band reads any, so the stale write is never
read. The SRAM model of the proof keeps one bit of one word, at an address
and bit position that are free inputs held constant, which covers every word
and bit because the store never looks at its data.

The calibration mutant keeps the pending table and lane enables over a core
reset instead of returning them to the defaults. Nothing loads them before
the next accepted commit rewrites them: the drive maps load the table only
with their lane's switch, and after a core reset a lane switches only to a
commit that the top's node has copied first, because a commit on the ring
during the reset is applied in no node. The rule that carries this is the
one that the ``reset_sweep`` run tests at every ring cycle of a commit's trip.

The two ``request_read`` mutants were not put to a proof. Their stray reads
land in ``lane_window`` registers that every band rewrites before its first
valid column, which a proof would have to follow through ``lane_buffer``,
``lane_window`` and ``lane_ctrl`` over the 256-cycle clear and a whole band
of 1,024 columns, and the masking itself happens only in the top's drive map.

Figures
~~~~~~~

The proofs settle nothing for the sign-off command, which counts a mutant
only when a run fails, or when its own proof shows no output change under
any inputs at all. With the new checks and run the figures are unchanged.

===========================================  ============  ============  ================
Run                                          all modules   control       commit
===========================================  ============  ============  ================
top, fifth whole run (``top-signoff.rst``)   24 of 30      18 of 20      bccf7ef
top, ``--only mutants``, this attempt        24 of 30      18 of 20      b9f47ec
lane, whole run (``lane-signoff.rst``)       26 of 30      19 of 20      ebf5808
lane, ``--only mutants``, this attempt       26 of 30      19 of 20      b9f47ec
bar                                          26 of 30      14 of 20
===========================================  ============  ============  ================

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 841 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
           note: survivor 3 (all): rtl/lane_quant.sv:51: u_lane2.u_quant.g_row[1].sum_over[2] stuck at 1 ...
   PASS  mutants      2 of 2 items passed, 296 s        (rast_lane)

The bench of commit b9f47ec, run alone at both levels, passes with its
twelve runs taking 14.4 s at the top and 11.9 s in the lane's run, and
coverage passes at both levels: 99.5% of lines and 98.5% of branches at the
top, 99.8% and 99.3% in the lane.

Left open
~~~~~~~~~

The six survivors stay, and ``signoff/pending`` lists the top's mutant check
with the outcome above. What was not done or did not succeed:

* The row 1 proof stops at row 1's results, and the step from there to the
  quantizer's outputs rests on the argument above. A miter on every output
  stayed undecided after 900 s of ``pdr``.
* The two ``request_read`` mutants have no proof, only the simulation above.
* Every proof starts from all registers at zero, not from any state, and
  treats its group of modules alone, so the rules stand in for the rest of
  the design.
* The specification's table of runs does not yet list ``reset_sweep``.
* Another draw (``--seed``) was not tried.
