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
