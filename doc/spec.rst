=========================
LORCHA-RAST specification
=========================

Design
------

LORCHA-RAST is the spot-overlap dose rasterizer of the laser mask writer's
data-path ASIC. The chip carries four copies, one for each beam group. A copy
takes fractured trapezoids from the fracturing block, renders their coverage
on an 8 x 8 subpixel grid, convolves the coverage with a programmable 5 x 5
spot profile, quantizes the resulting dose to 64 gray levels by error
diffusion, and maps each level through a calibration table to an 8-bit
modulator drive code.

The block is one top level, ``lorcha_rast``, that holds four instances of one
hardened partition, ``rast_lane``. Each lane owns a 1,024-pixel column swath
of the 4,096-pixel field. The top takes the trapezoid stream, clips it into
the four swaths, queues each swath's words, holds the calibration tables and
drives the codes out. The lanes render, convolve and quantize.

The sizing parameter is ``ROWS_PER_BAND`` (*R*), the number of pixel rows
that a lane decides together. It is 4 in this design and may be set from 2 to
4. Every figure below is given for *R* = 4 and scales with *R* where a
formula shows it.

==========================  ======================================
Figure                      Value
==========================  ======================================
Core clock                  1.4 GHz (714 ps), SS 0.63 V 100 C;
                            1.5 GHz (666 ps) in the 1.5 GHz grade
Configuration ring clock    100 MHz, asynchronous to the core clock
Spots per cycle             4R = 16
Swath                       1,024 pixels per lane, 4,096 in all
Subpixel grid               8 x 8 per pixel
Gray levels                 64, mapped to 8-bit drive codes
Standard cells              65,660 per lane, 24,691 at the top,
                            287,331 in all (frozen RTL)
SRAMs                       40: 9 per lane, 4 at the top
Die                         671.5 x 278.4 um (frozen RTL)
==========================  ======================================

Data flow
---------

Trapezoid words enter at the west edge on a 128-bit valid/ready stream, at
most one word a cycle. The top registers each word, drops malformed words,
computes the word's x extent in a short pipeline, and broadcasts it east along
the south strip of the die in two register stages. Beside each lane a clip
unit keeps the words that overlap the lane's swath widened by two halo pixels
on each side, translates their x coordinates into the swath and pushes them
into the lane's queue. End-of-band and end-of-frame words go to all four
queues, so every lane sees the same sequence of bands.

Each lane pops its queue and renders the coverage of every trapezoid into a
16-row buffer of 8-bit pixels. The lane decides band *n*, its *R* rows, once
band *n* + 1 has been rendered, because the 5 x 5 window reaches two rows
into the next band. The decider sweeps columns 0 to 1,023, one column a
cycle for all *R* rows. For each column the convolution forms each row's
desired dose, and the quantizer adds the errors carried from the left and
from the row above, picks a level and passes the remainder on. The levels
leave the lane at its south edge. Beneath each lane the top maps them through
the calibration table and sends the drive codes north over the lane to pins
on the north edge, in beam order.

Profile, normalization, error split, calibration table and lane enables are
loaded over a daisy-chained register ring on the ring clock and take effect
at band boundaries.

Units
-----

Top (``lorcha_rast``):

========================  =====================================================================
Unit                      Function
========================  =====================================================================
``rast_input``            port register, drop rule and counters, x extent, broadcast stages,
                          ``trap_ready`` from queue credit, active lane enables
``rast_clip`` (4)         overlap test against the widened swath, coordinate translation
``rast_queue`` (4)        256-word FIFO on one 256x128 SRAM, write FIFO, two-word output buffer
``rast_drive_map`` (4)    active calibration table of one lane, code lookup, output registers
``rast_calib``            pending calibration table and lane enables, commit acceptance
``rast_ring_node``        the top's ring node: staging registers, commit and status handshakes
``rast_reset_sync``       reset synchronizers and the registered reset tree toward the lanes
========================  =====================================================================

Lane (``rast_lane``):

=====================  =====================================================================
Unit                   Function
=====================  =====================================================================
``lane_render``        word-column walk of each trapezoid, coverage of one 8-pixel word a
                       cycle, saturating read-modify-write
``lane_buffer``        eight 256x64 SRAMs as a 16-row buffer, port arbitration, clears,
                       halo register array, read-data registers
``lane_window``        per-row word registers and the (R + 4) x 5 window
``lane_conv``          25R multipliers, R adder trees, normalization and saturation
``lane_quant``         R error-diffusion rows, row skew and deskew
``lane_error_store``   one 128x64 SRAM with the last row's downward errors
``lane_ctrl``          band and frame sequencing, configuration banks, status counters
``rast_ring_node``     the lane's ring node: staging registers, commit and status handshakes
=====================  =====================================================================

Memories
~~~~~~~~

=============  ==================  =====  ====================================================
Instance       Macro               Count  Organization
=============  ==================  =====  ====================================================
queue          fakeram_256x128     4      one lane word per entry, top
row buffer     fakeram_256x64      32     8 per lane, two rows of 128 eight-pixel words each
error store    fakeram7_128x64     4      1 per lane, 128 words of eight 8-bit errors
=============  ==================  =====  ====================================================

Every SRAM is single-ported and sits behind a wrapper (``rast_sram_256x128``,
``rast_sram_256x64``, ``rast_sram_128x64``) with the ports ``clk``, ``ce``,
``we``, ``addr``, ``wdata`` and ``rdata``. Read data is valid only in the
cycle after a cycle with ``ce`` = 1 and ``we`` = 0, and is registered there.
The kit ships a Liberty view of fakeram7_128x64 but no simulation model, so
the project writes simulation models of all three macros. In them a write
replaces the word, a read in a write cycle returns the old word, and the
read data is unknown in the cycle after a cycle with ``ce`` = 0. The SRAMs
have typical timing views only, and every figure that rests on them is an
estimate.

Clock gates are reached through ``rast_clock_gate`` (``clk``, ``enable``,
``test_enable``, ``clk_gated``), which holds the kit's ICGx1 cell.
Synchronizers are reached through ``rast_sync`` (parameters ``WIDTH`` and
``STAGES``, 2 by default, ports ``clk``, ``d`` and ``q``), made of plain
flip-flops whose first stage feeds only the second. It has no reset.

RTL rules
~~~~~~~~~

The RTL is SystemVerilog with one module per file, named after the module.
Every module whose logic depends on *R* takes it as the parameter ``R``,
defaulting to ``rast_pkg::ROWS_PER_BAND``, and every module uses the package's
constants, never literals, for lanes, swath, words and scan chains. Resets are
synchronous and active low. No stage holds more than one 8 x 8 partial-product
array, or one compressor level and a carry-propagate adder, and no
unregistered path crosses a module boundary with more than a little logic.

Pipeline
--------

Every stage boundary below is a register, and the counts are those of the
RTL. The testbench depends only on the bounds named in this section.

=========================================  =========  ==============================================
Path                                       Cycles     Stages
=========================================  =========  ==============================================
trapezoid port to queue push               8          port register, field check, slope row pairs,
                                                      row sums, bottom corners, extent, broadcast,
                                                      clip register
queue push to lane pin, empty queue        1          output buffer
lane pin to first walk issue               6          lane port register, input queue, setup (3),
                                                      walk
walk issue to SRAM read                    2          request, SRAM port register
walk issue to SRAM write                   10         read request, coverage (4), add and
                                                      saturate, history (3), SRAM port register
lane pin to buffer write                   16         the two rows above
closing control word to band rendered      10         from the walk, as the write pipeline
band rendered to decision, idle decider    1          count of rendered bands
decision to column 0, idle decider         9          lead-in group that reads and clears word 0
                                                      (8), first column
decider column to ``win_*``                18         column register, request delay (11), SRAM
                                                      access and read data (3), response
                                                      register, window (2)
``win_*`` to ``dose_*`` (``lane_conv``)    7          window register, carry-save products, adder
                                                      tree (4), normalization
``dose_*`` to the quantizer's output       2R + 4     row skew (3 + 2i), prepared sums, error
                                                      loop, deskew (2(R - 1 - i)), output register
quantizer output to ``lvl_*``              1          lane output register
``lvl_*`` to ``dc_*``                      3          capture register, lookup, output register
=========================================  =========  ==============================================

The write of a read-modify-write comes 8 cycles after its read, so the
window's use of an SRAM falls on the same phase of the walk for both. From the
decider taking column 0 of a band to ``lvl_band_start`` is 2R + 30 cycles, 38
at *R* = 4, and ``dc_band_start`` follows three cycles later. From the
decision to start an idle band to ``win_band_start`` is 27 cycles. An end of
frame sent to an idle block reaches ``lvl_band_start`` 2R + 56 cycles after it
passes the lane pin and ``dc_band_start`` 2R + 68 cycles after the port takes
it, 76 at *R* = 4. The latency from column 0 to ``dc_band_start`` must stay
below 256 cycles, a quarter of a band, which the verification rule for
configuration switches relies on.

Trapezoid word
--------------

A word at ``trap_data[127:0]`` holds these fields. Signed fields are two's
complement.

===============  ========  ================================================================
Field            Bits      Meaning
===============  ========  ================================================================
kind             [1:0]     0 trapezoid, 1 end of band, 2 end of frame, 3 reserved
y_top            [7:2]     first subpixel row, counted from the top of the band, unsigned
y_end            [13:8]    one past the last subpixel row, unsigned
x_left           [33:14]   left edge at row y_top, signed, 1/16 subpixel
x_right          [53:34]   right edge at row y_top, signed, 1/16 subpixel
slope_left       [73:54]   change of the left edge per subpixel row, signed, 1/256 subpixel
slope_right      [93:74]   change of the right edge per subpixel row, signed, 1/256 subpixel
reserved         [127:94]  ignored
===============  ========  ================================================================

Coordinates are field coordinates. Pixel *p* spans subpixel columns 8p to
8p + 7, so the field's 4,096 pixels span 0 to 2^19 in units of 1/16
subpixel. Subpixel rows are counted from the top of the current band, 0 to
8R - 1. The fracturing block splits trapezoids at band boundaries.

The input drops a word, and counts it in the words-dropped register, when its
kind is 3, or when its kind is 0 and y_end <= y_top or y_end > 8R. A dropped
word reaches no queue. The reserved field has no effect on any word.

An end-of-band word closes the current band. An end-of-frame word closes the
current band and marks it as the last band of its frame, and the band after it
is the first band of a new frame. The first band after a core reset is the
first band of a frame. Fields other than the kind are ignored in both
control words.

Coverage rule
-------------

Coverage is computed exactly in integers. For every subpixel row *sy* with
y_top <= *sy* < y_end, the edge positions in units of 1/256 subpixel are

.. code-block:: text

   XL(sy) = 16 x_left  + slope_left  (sy - y_top)
   XR(sy) = 16 x_right + slope_right (sy - y_top)

The sample point of subpixel column *sx* lies at 256 sx + 128, the centre of
the subpixel. The sample (*sx*, *sy*) is inside the trapezoid when
XL(sy) <= 256 sx + 128 < XR(sy). Inside is half-open in x as in y, so two
trapezoids that share an edge cover each sample of it exactly once. A row
with XR <= XL covers nothing. Edge positions need 28 signed bits.

The coverage of pixel (*p*, *j*) by one trapezoid is the number of its 64
samples inside, 0 to 64, where pixel row *j* holds subpixel rows 8j to
8j + 7. Rendering adds the coverage to the pixel's 8-bit buffer value and
saturates the sum at 255. Because every addend is non-negative, the result
after any number of trapezoids equals the saturated sum of their coverages,
in any order.

Clip and lane word
------------------

The input computes each trapezoid's x extent from its four corners, the edge
positions at rows y_top and y_end - 1:

.. code-block:: text

   XMIN = min(XL(y_top), XL(y_end - 1))
   XMAX = max(XR(y_top), XR(y_end - 1))

The extent is computed over pipelined stages. The bottom corner's offset, the
slope times y_end - 1 - y_top (at most 31 rows), is summed from shifted copies
of the slope two rows at a time, and the extent takes the minimum and maximum
in a stage of its own.

The clip of lane *l* keeps a trapezoid when

.. code-block:: text

   XMIN < 2048 (1024 l + 1026)   and   XMAX > 2048 (1024 l - 2)

that is, when the extent overlaps field pixels 1024l - 2 to 1024l + 1025, the
lane's swath and its halo. Every trapezoid that covers a sample in that range
is kept. A kept trapezoid may still cover nothing in the swath, and it then
costs render cycles without changing any pixel. A clip whose lane-enable bit
is 0 discards every trapezoid and passes the control words, so that lane
renders nothing and still decides its bands.

The clip translates the x coordinates into the swath and pushes a 96-bit lane
word, the lane's ``trap_data``:

===============  ========  ================================================================
Field            Bits      Meaning
===============  ========  ================================================================
kind             [1:0]     as at the input
y_top            [7:2]     as at the input
y_end            [13:8]    as at the input
x_left           [34:14]   21-bit signed, x_left - 131072 l
x_right          [55:35]   21-bit signed, x_right - 131072 l
slope_left       [75:56]   as at the input
slope_right      [95:76]   as at the input
===============  ========  ================================================================

131,072 (2^17) is 1,024 pixels in units of 1/16 subpixel. In swath
coordinates the lane holds pixels -2 to 1,025. Pixels -2, -1, 1,024 and
1,025 are the halo. The halo pixels of lane 0 and lane 3 that lie outside the
field are rendered by the same rule as any other pixel and read by the window
as stored. The 20-bit x fields are signed, so a negative x reaches lane 0's
pixels -2 and -1 directly. Their largest value lies in pixel 4,095, so a
trapezoid reaches lane 3's pixels 1,024 and 1,025 only through its slopes.

Queue
-----

Each lane's queue is a FIFO of lane words in one single-port 256x128 SRAM,
with a write FIFO of 6 words in front of it and an output buffer of 2 words
behind it, 258 words in the SRAM and the buffer. Words leave in the order in
which they were pushed. The SRAM port serves one access a cycle:

* While the SRAM holds no word, no read is in flight and the output buffer has
  room, the oldest waiting word, or else the pushed word, goes straight into
  the output buffer.
* Otherwise a pushed word is written into the SRAM, or enters the write FIFO
  behind older waiting words, and the port writes the oldest waiting word.
* The read wins the port when the output buffer is empty, no read is in
  flight and the SRAM holds a word. The write waits in the write FIFO that
  cycle.
* When no write goes, the port reads whenever the SRAM holds a word and the
  output buffer, counting a read in flight, holds at most one.

Between two reads that win the port the lane must take a word, so they are at
least three cycles apart. The write FIFO grows only in a cycle in which a read
wins the port while a word is pushed.

``trap_ready`` is a register. Each queue computes a room flag from its state
registers, and ``trap_ready`` is set for the next cycle only when every room
flag is set. The flag is set when the queue has room for F more words,
counting the SRAM, the output buffer, a read in flight and the write FIFO as
used, and its write FIFO has room for ceil(F / 3) more words. F is the number
of words that may be pushed after the state that the flag was computed from:

=================================================  =====
Words in flight                                    Count
=================================================  =====
stages from the port to the queue push             8
two credit registers in the queue                  2
relay register on the room flag                    1
``trap_ready`` register                            1
the word that ``trap_ready`` admits                1
F                                                  13
=================================================  =====

With F = 13 a room flag requires at most 258 - 13 = 245 words in use and at
most 6 - ceil(13 / 3) = 1 word waiting in the write FIFO, because the FIFO
grows by at most one word in three cycles. A full queue stops the whole input
stream. With these rules no word is lost or duplicated. A run of words for one
swath at one word a cycle passes at full rate while its lane pops a word every
cycle, because every word then takes the bypass. A queue passes one word a
cycle only while its SRAM holds none. Once words wait there, it passes at most
one word every two cycles while words keep arriving. After a core reset a
queue's room flag also waits for its lane's first ``trap_ready``, which comes
when the lane's buffer clear has finished.

Row buffer
----------

The lane's buffer holds 16 rows of 1,028 pixels: 128 words of eight pixels in
the SRAMs and four halo pixels in a register array. Band *b*, counted from the
core reset, occupies buffer rows (bR + i) mod 16 for *i* = 0 to R - 1.
Pixel 8w + k of row *r* is byte *k*, bits [8k+7:8k], of word *w*, and word
*w* of row *r* lives in SRAM (r + w) mod 8 at address 128 (r div 8) + w. Any
eight consecutive rows at one word therefore sit in eight different SRAMs, and
so do eight consecutive words of one row. Halo pixels -2, -1, 1,024 and 1,025
of the 16 rows are held in a register array of 16 x 4 bytes.

Each SRAM serves one access a cycle. The window's read has priority, then the
clear, then the renderer's write, then the renderer's read. The renderer never
loses the port, because its walk issues a word only when the word's SRAM is
free of window and clear traffic at both the word's read slot and its write
slot, and waits otherwise. The walk also keeps a read off an SRAM that the
word issued 8 cycles earlier writes in the same cycle, so the renderer's read
and write never meet on one SRAM.

A word is cleared, set to zero in the SRAM or the halo array, right after the
window's last read of it. While band *n* is decided the window reads rows
nR - 2 to nR + R + 1 as slots 0 to R + 3, and slots 0 to R - 1 are read for
the last time in band *n* and cleared behind the window. The rule is
positional and does not depend on frame flags. After a core reset each lane
clears all eight SRAMs and the halo array, 256 cycles, before it takes a word
from its queue.

When two read-modify-writes of the renderer meet on one word, the result
equals the two additions done in order, each saturating at 255. When the two
issue 1 to 7 cycles apart, the later one adds onto the newest sum of that word
in a seven-entry history of the sums in flight. Issues 8 cycles apart never
happen on one word, by the rule above, and from 9 cycles apart the SRAM read
returns the earlier sum. The renderer never writes a word that the window
reads or that the clear has not yet cleared, because of the decision order
below, so renderer, window and clear meet only on an SRAM's port and never on
a word.

Rendering
---------

The renderer takes a trapezoid's bounding box in words and walks it one word
column at a time, down the trapezoid's pixel rows, so consecutive accesses
fall on different SRAMs. For each word it computes the coverage of its eight
pixels from the rows' edge positions and adds them by read-modify-write. Its
first and last pixels, in swath coordinates, are

.. code-block:: text

   first = max(-2,   floor(XMIN / 2048))
   last  = min(1025, floor((XMAX - 1) / 2048))

and its word columns run from that of *first* to that of *last*, where pixels
below 0 form column -1, pixels 0 to 1,023 form column floor(p / 8), and
pixels above 1,023 form column 128. A kept trapezoid costs

.. code-block:: text

   ((y_end - 1) div 8 - y_top div 8 + 1) x (number of word columns)

render cycles, or one cycle when first > last. A control word costs one
cycle. The renderer's setup of the next trapezoid overlaps the current walk.
The render count of a band in a lane is the sum of these costs over the words
that the lane's queue receives for the band, its closing control word
included. A band fully covered by one trapezoid costs 130R + 1 cycles
(521), about half a band time. A trapezoid one pixel row high costs one cycle
a word, because a row's consecutive words sit in different SRAMs.

Render budget
~~~~~~~~~~~~~

The render budget is the number of words that the trapezoids of one band may
cost in one lane, counted as above, without making the decider wait. It is
700 words at *R* = 4 and 720 words at *R* = 2 and 3.

The decider needs 1,024 cycles for a band. The renderer may begin band
*m* when the decider begins band *m* - 2, so it has one band time to render a
band. Of those 1,024 cycles, 40 are set aside at the band edge for the
renderer's start condition (the clears of the rows it will write) and for its
write pipeline to drain before the decider reads the band. Within any eight
cycles each SRAM serves at most one window read, because the R + 4 window rows
at one word sit in distinct SRAMs and each needs a new word every eight
columns, and at most one clear, for the same reason. Because a word's write
comes exactly 8 cycles after its read, the window and the clear block the
same phase of the walk at both slots, so at most 2 of every 8 cycles are lost
to them:

.. code-block:: text

   (1024 - 40) x 6 / 8 = 738 words per band and lane

That count leaves out the wait that keeps a read off an SRAM that the word
issued 8 cycles earlier writes in the same cycle. Trapezoids on random words
meet it about once in eight words at every *R*, and a trapezoid one pixel row
high, which steps to the next SRAM with every word, once in every eight words
issued without a stop. At *R* = 4 the window also reads all eight SRAMs in one
cycle, so the walk cannot issue in that cycle at all. The budgets are
therefore set from simulation of the RTL.

The renderer also needs the words in time. Once words wait in its SRAM, a
queue passes at most one word every two cycles (see Queue), so a trapezoid of
one word then takes about two cycles. A lane loaded alone whose bands each
count at most the budget, with every trapezoid of one word counted twice,
never makes its decider wait. That count holds a lane's input words to half
the budget, 350 a band at *R* = 4. The runs of ``make render-probe`` load one
lane with 32 bands of one shape on random rows and words, four runs a figure,
and give the largest count that never made the decider wait, with the smallest
that did in parentheses (``build/probes/SET/summary.txt``):

==========================================  ============  ============  ============
Band content in one lane, count with        *R* = 2       *R* = 3       *R* = 4
one-word trapezoids counted twice
==========================================  ============  ============  ============
trapezoids two words long                   741 (761)     731 (741)     701 (721)
trapezoids 2 to 24 words long and 1 to      761           761           701 (741)
*R* rows high
one trapezoid *R* rows high and about       717           718           697 (796)
100 to 300 one-word trapezoids
one-word trapezoids alone                                               871 (879)
==========================================  ============  ============  ============

Two-word trapezoids made the decider wait at the lowest counts. The budgets
lie just below them, 700 at *R* = 4, and 720 at *R* = 2 and 3, below the 731
of *R* = 3. At *R* = 4 the last two rows show the queue at work: a band that
counts 700 with 96 one-word trapezoids makes the decider wait, and one-word
trapezoids alone make it wait from 440 a band, and about 520 cycles a band at
700. A denser band makes the decider stop at the band boundary, and
``lvl_valid`` falls until the band is rendered.

The input takes one word a cycle for all four lanes, so the input words of a
band, every kind counted once, must also stay within 1,024 on average. A full
queue stops the input for every lane, so with several lanes loaded, a lane
busy with a large trapezoid holds back the words of the others. Bands that
gave every lane a 300-word trapezoid and 197 one-word trapezoids, 797 input
words, made the deciders wait up to about one cycle a band in each lane,
while 199 one-word trapezoids in every lane, or a 400-word trapezoid and 147
one-word ones, never did (set ``lanes4``). The sustained workload, up to 253
input words a band in a lane and 901 in all, keeps within the budget counted
as above and makes no decider wait after its first bands.

Decision order and window
-------------------------

Band *n* is decided once band *n* + 1 has been rendered, that is, once the
renderer has finished the control word that closes band *n* + 1, or at once
when band *n* is the last band of its frame. An end of frame therefore counts
as the next band rendered. Each band starts with 8 cycles that read and clear
its word 0, and these overlap the previous band's last 8 columns, which read
no word of their own. When the renderer keeps up, bands therefore follow each
other with no idle cycle.

The renderer may begin band *m* once the decider has begun band *m* - 2 and
the clears of the rows that band *m* occupies are complete. For *R* = 4 those
rows held band *m* - 4 and were cleared during bands *m* - 4 and *m* - 3.
While band *n* is decided, rows nR - 2 to (n + 3)R - 1 are in use by the
window, the rest of band *n* + 1 and band *n* + 2 being rendered, 3R + 2 rows,
which fits the 16 rows for every *R* from 2 to 4.

The window of row *i* of band *n* at column *c* holds the pixels of buffer
rows nR + i - 2 to nR + i + 2 and swath pixels c - 2 to c + 2. Rows above
the first band of a frame and rows below its last band read as zero, so no
frame sees another frame's rows. Columns beyond the halo are never needed.

Convolution and normalization
-----------------------------

The profile K[dy][dx] has 25 unsigned 8-bit coefficients, dy and dx from 0 to
4 for offsets -2 to +2. Each row's sum and dose are

.. code-block:: text

   S(i, c) = sum over dy, dx of P(nR + i + dy - 2, c + dx - 2) x K[dy][dx]
   D(i, c) = min(255, S(i, c) >> norm)

*S* needs 21 bits (25 x 255 x 255 < 2^21). *norm* is 0 to 15. *D* is the
desired dose in quarter levels, so one gray level is 4 dose units. The
products are formed for all *R* rows at once, 25R multipliers. Each
multiplier's partial-product array is reduced to a sum row and a carry row,
which are registered as they are (carry-save). Each row's adder tree then
takes the 50 operands in four stages that each add three operands at a time,
50 to 17 to 6 to 2 to 1, and a last stage shifts by *norm* and saturates. With
the window register, ``lane_conv`` takes 7 cycles.

Quantizer
---------

Each row diffuses its error left to right. With split shift *s* from 0 to 7:

.. code-block:: text

   x        = D(i, c) + er(i, c - 1) + ed(i - 1, c)
   level    = clamp(floor((x + 2) / 4), 0, 63)
   err      = sat8(x - 4 level)
   er(i, c) = err >>> s
   ed(i, c) = err - er(i, c)

sat8 saturates to -128 to 127, and >>> is the arithmetic shift, which rounds
toward minus infinity. er(i, -1) is 0 and er(i, 1023) is dropped. For row 0,
ed(-1, c) is the error store's value for column *c*, or 0 in the first band of
a frame. x lies between -256 and 509, and er and ed both fit 8 signed bits.

Row *i* works two cycles behind row *i* - 1, so the downward error has a
register stage. The sum D + ed is formed a stage ahead, together with the
four clamp and saturation thresholds that it implies, each limited to -128
to 128, and the low bits of the three candidate errors. The in-row loop is
then a single cycle: 9-bit additions of the carried error to the thresholds
and the low bits, the choice among the three error values (the low two bits
of x + 2, less 2, when the level is not clamped) and the shift by *s*. This
loop is copied 4R times in the block and is the design's tightest path.

The band's last row writes its downward errors eight to a word into the error
store, ed(R - 1, c) into byte c mod 8 of word c div 8, and row 0 of the next
band reads word c div 8 before it reaches column 8 (c div 8). Within a band
the read of a word comes before the write of the same word, and the write by
band *n* comes about a band time before the read by band *n* + 1. A first band
ignores what it reads and still writes. The store's single port serves a read
at once and a write that meets it in the next cycle, which is free because
reads and writes each come at most once in eight cycles. A deskew stage lines
the rows up, so one output cycle carries column *c* of every row.

Bands, frames and the lane output
---------------------------------

The lane presents one column a cycle on ``lvl_level``, row *i* at
``lvl_level[6i+5:6i]``, with ``lvl_valid``. ``lvl_band_start`` marks column 0
of every band. ``lvl_switch`` is 1 on the band-start column of the first band
decided with a newly activated configuration. A lane that activates a
configuration while it is idle, with no band in progress and the last band it
started the last of its frame (or none started since the core reset), sends
``lvl_switch`` with ``lvl_valid`` low, as a token through its pipeline. The
band after an idle token carries no ``lvl_switch`` for the same
configuration. A band and its frame flags travel together, so each band is
decided with exactly one configuration.

Each drive map captures its lane's outputs, looks every level up in its active
table and drives ``dc_valid[l]``, ``dc_band_start[l]`` and lane *l*'s
*R* codes. Beam b = R l + i is row *i* of lane *l*, and its code is
``dc_code[8b+7:8b]``. A level reaches its code three cycles after it leaves
the lane. While ``dc_valid[l]`` is low, lane *l*'s codes hold their last
value, and after a core reset they read 0 until the lane's first valid code.
The drive-code outputs have no ready, because the modulator
link always accepts.

Lane internal interfaces
~~~~~~~~~~~~~~~~~~~~~~~~

Inside a lane every signal belongs to the core domain and is registered at its
producer. The window stream runs from ``lane_window`` to ``lane_conv``:

====================  ==============  =============================================================
Signal                Width           Meaning
====================  ==============  =============================================================
``win_valid``         1               a column of the band being decided
``win_band_start``    1               column 0 of a band
``win_switch``        1               activate the pending configuration from this item on, also
                                      with ``win_valid`` = 0 as an idle token
``win_first_band``    1               the band is the first of its frame
``win_last_band``     1               the band is the last of its frame
``win_column``        10              column *c*
``win_pixels``        (R + 4) x 40    slot *y* (0 to R + 3, rows nR - 2 to nR + R + 1) and offset
                                      *dx* (0 to 4, pixels c - 2 to c + 2) at bits
                                      [8(5y + dx) + 7 : 8(5y + dx)], rows outside the frame zero
====================  ==============  =============================================================

The dose stream from ``lane_conv`` to ``lane_quant`` carries ``dose_valid``,
``dose_band_start``, ``dose_switch``, ``dose_first_band``,
``dose_column[9:0]`` and ``dose[8R-1:0]``, row *i* at bits [8i+7:8i].
``lane_quant`` drives the lane's ``lvl_*`` outputs from registers and returns
``lvl_switch`` to ``lane_ctrl``, which then frees the lane's pending bank.

``lane_ctrl`` gives the pending configuration to ``lane_conv`` and
``lane_quant`` as ``cfg_profile[199:0]`` (coefficient *j* = 5 dy + dx at bits
[8j+7:8j]), ``cfg_norm[3:0]`` and ``cfg_split[2:0]``, stable whenever a
switch flag is inside the lane. Each stage loads its active copy when the
switch flag reaches it.

Each ring node (``rast_ring_node``, parameter ``LANE``) has the ports
``ring_clk``, ``ring_rst_n``, ``clk``, ``rst_n``, ``in_valid``,
``in_data[31:0]``, ``out_valid``, ``out_data[31:0]``, ``node_ready`` and
``core_in_reset_ring`` in the ring domain, ``commit_request`` (a level, high
until accepted), ``commit_accept`` (a one-cycle pulse in which pending takes
the staged values) and ``status[47:0]`` in the core domain, ``staged`` (ring
domain registers) and ``scan_en`` and ``test_mode`` for its clock gates.

==================  =================================  ===================================
Node                ``staged``                         ``status``
==================  =================================  ===================================
lane (LANE = 1)     [199:0] profile, [203:200] norm,   [15:0] activations, [31:16] bands
                    [206:204] split                    decided, [47:32] decider wait cycles
top (LANE = 0)      [511:0] table, entry *q* at        [15:0] words accepted, [31:16]
                    [8q+7:8q], [515:512] lane enables  words dropped, [47:32] commits taken
==================  =================================  ===================================

In a lane the node talks to ``lane_ctrl``, at the top to ``rast_calib``. The
lane's ``ring_in_ready`` pin is its node's ``node_ready``.

Configuration ring
------------------

Ring word
~~~~~~~~~

Configuration is written and read over a ring of five nodes on ``ring_clk``:
the top's node, then lanes 0 to 3, then ``ring_out``. Words are 32 bits:

========  ========  ===============================================================
Field     Bits      Meaning
========  ========  ===============================================================
op        [31:30]   0 read, 1 write, 2 commit, 3 no operation
hop       [29:27]   node selector
addr      [26:16]   register address within the node
data      [15:0]    write data, or the read result on return
========  ========  ===============================================================

Each node registers a word at its input and at its output, two ring cycles a
node, and the top registers it once more after lane 3, before ``ring_out``.
A node that receives a read, write or no-operation word with hop 1
executes it and forwards it with hop 0. A read replaces the data field with
the register's value. A node forwards a word with a hop above 1 with the hop
decremented, and a word with hop 0 unchanged. Hop 1 therefore selects the
top's node and hops 2 to 5 select lanes 0 to 3, so the four lanes need no
strap. A word with hop 6 or 7 selects no node and returns with hop 1 or 2.
Words come back at ``ring_out`` in the order in which they entered, at most
one a cycle. A read, write or no-operation word reaches ``ring_out_valid`` 11
ring cycles after it enters, and a commit takes longer. Neither ``ring_out``
nor the links between nodes have a ready.

A word enters at a rising edge of ``ring_clk`` with ``ring_in_valid`` and
``ring_in_ready`` both high, and a word offered while ``ring_in_ready`` is low
is ignored. Each lane drives a ``ring_in_ready`` output that is high when its
node is out of ring reset, its core is not in reset as seen in the ring
domain, its ring side has cleared its end of the handshakes, and no commit
handshake is open in the node. The last holds it low from the cycle after the
node's commit request until the cycle after the acknowledge returns, about
two ring cycles as a commit passes a free pending bank. The top's
``ring_in_ready`` is the AND of the four lanes' outputs and the same
conditions of its own node, and is also low while a commit is on the ring.

Commit
~~~~~~

Configuration passes through three banks. Writes land in staging registers in
the ring domain. A commit, op 2 with hop and address ignored, is a broadcast.
Each node that receives it toggles a request into its core domain through a
``rast_sync`` synchronizer. The core side copies the node's staged values
into its pending bank in the cycle in which it accepts the request, and toggles
an acknowledge back. The node forwards the commit word only after the
acknowledge has arrived. ``ring_in_ready`` falls at the edge at which a commit
enters and is 1 again in the cycle after the one in which the commit is at
``ring_out``. At most one commit is on the ring, and every write that entered
before it has been executed in every node before the commit copies there. No
word follows a commit, so the staged values stay still while it is on the
ring, and the copy is a qualified crossing.

A node's core side accepts the request only when its pending bank is free. A
lane's pending bank is free when no earlier pending configuration waits to
become active and no switch flag is still in the lane, that is, once the
previous ``lvl_switch`` has left the lane, and the lane shows it busy on
``lvl_pending``. The top's pending bank, in ``rast_calib``, is free once every
drive map has loaded the previous pending table, no lane's ``lvl_pending`` is
high and the input has loaded the previous lane enables. Because the top's
node is first on the ring and forwards only after its own copy, the top's
pending bank holds the new table before any lane copies its part of the same
commit. A commit's trip takes 26 ring cycles in simulation when every pending
bank is free, and longer when a bank is still busy. While a lane's frame is
open (the last band it started not the last of its frame), a commit after the
first returns only after that lane's next band start, so a host must not wait
for that return before sending the band's trapezoids.

The input loads new lane enables at once when they equal the active ones or
when it is between bands, and otherwise at its next control word. A commit
that changed the lane enables therefore makes the next commit wait at the
top's node until the input stream reaches a band edge.

A node whose core domain is in reset, as seen in the ring domain, forwards a
commit at once without copying.

Banks and switching
~~~~~~~~~~~~~~~~~~~

A lane moves its pending configuration to active at its next band start, or at
once when it is idle, with no band in progress and the last band it started
the last of its frame. A flag travels with that band start through
the window, the convolution, the quantizer rows, the deskew and
``lvl_switch``, so every stage switches exactly at the band edge of its data.
Each drive map loads the top's pending table in the cycle in which its lane's
``lvl_switch`` arrives and uses it from that column on. A lane's profile,
normalization, split and table therefore change at one band, the same band for
all four parts of one commit.

The active lane enables are held in ``rast_input``. The input loads the top's
pending lane enables at once when it is between bands, that is, when the last
word it accepted was a control word or none has been accepted since reset,
and otherwise when it accepts the next control word. A pending set equal to
the active set loads at once. The enables travel with each word through the
extent stages to the clips, so a band is clipped with one set of lane
enables.

Status
~~~~~~

Each node's status counters live in the core domain. The ring side holds a
copy in a holding register and refreshes it through a toggle handshake. The
core side captures the counters into a snapshot register and toggles a
request, the ring side loads the holding register from the snapshot and
toggles an acknowledge back, and the core side then takes the next snapshot.
The ring side takes a snapshot's toggle through two synchronizer stages and
loads the holding register at the next edge, at most three ring cycles after
the capture with the alignment of the edge. The acknowledge returns through
two core stages well within a ring cycle, so a new copy arrives every three
ring cycles, and a read returns counts captured at most five ring cycles
before it enters its node. The handshake runs continuously.

Address map and defaults
~~~~~~~~~~~~~~~~~~~~~~~~

.. include:: register_map.inc

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are
active low and asserted asynchronously at the pin. Each passes a two-stage
synchronizer in ``rast_reset_sync`` and then resets registers synchronously,
because the kit's scan flip-flops have no asynchronous reset. The top sends
each lane copies of both resets through a two-stage registered tree, and
each lane registers both again at its pins. In
``test_mode`` the synchronizers are bypassed. The synchronized reset is ORed
into every clock gate's enable, so gated registers are reset too. Only
registers that need a reset have one. Pipeline data registers without reset
carry no meaning while their valid bits are low.

Each node synchronizes its domain's reset into the other domain. The copy
clears that domain's end of the commit and status handshakes, so a reset of
one domain alone leaves no handshake half done. Both clocks must run while a
reset is asserted.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset empties the input pipeline and the queues, stops every lane and
discards every word, band and code in flight. ``trap_ready`` and ``dc_valid``
are low within six core cycles of ``rst_n`` falling: two synchronizer stages
and the alignment of the edge, two tree stages and the output register. Words
accepted in those cycles are lost with the rest. The pending and active
configurations return to the defaults, the staging registers keep their
values, and the status counters return to zero. The band count restarts, so
the next band is band 0 and the first band of a frame.

After release each lane clears its buffer for 256 cycles. ``trap_ready`` rises
once every lane has finished, at most 270 core cycles after ``rst_n`` rises
(268 in simulation). ``ring_in_ready`` is low within five ring cycles of
``rst_n`` falling: the core synchronizer and tree, well inside one ring cycle,
the alignment of the edge, the node's two-stage synchronizer and the ready
register. It stays low while the core reset is active as seen in the ring
domain and until every node's ring side has cleared its end of the
handshakes, at most 8 ring cycles after ``rst_n`` rises. Ring words already
on the ring continue: reads return the holding registers and writes
reach the staging registers. A commit that meets a node in reset passes it
without a copy, and because the minimum core reset is longer than a commit's
trip, a commit on the ring during a core reset is applied in no node. To use
the staged values after a core reset, the host sends a commit.

Ring reset alone
~~~~~~~~~~~~~~~~

A ring reset returns the staging registers to their defaults, clears the
status holding registers and discards every word on the ring.
``ring_out_valid`` and ``ring_in_ready`` are 0 within six ring cycles of
``ring_rst_n`` falling (two synchronizer stages and the alignment of the edge,
two tree stages and the register), and a word that reaches ``ring_out``
before then returns normally. ``ring_in_ready`` rises once the release has
reached every node, 7 ring cycles after the first ``ring_clk`` edge that
samples the release and at most 8 ring cycles after ``ring_rst_n`` rises.
Pending and active configurations, trapezoid traffic and codes are not
affected. A commit interrupted by a ring
reset leaves each node's pending bank either as it was, or holding that
commit's staged values, or holding the defaults, and the activation counters
show which lanes changed. After a ring reset the host writes the configuration
again and commits it.

``rast_calib`` also takes the ring reset. A lane that had not copied a commit
when the ring reset cut it will never switch to it, so the ring reset ends the
top's wait for every drive map to load the previous table. A lane that had
copied the cut commit still switches at its next band start. Its
``lvl_pending`` output is high until that switch has left the lane, and the
top accepts no commit while any lane's ``lvl_pending`` is high, so its drive
map loads the table that the top copied for the same commit. The next commit
waits at the top's node until then, which needs the trapezoid stream to reach
that lane's next band start or to leave the lane idle.

Minimum lengths
~~~~~~~~~~~~~~~

A pin is asynchronous, so one cycle is added to every synchronizer for the
alignment of the edge.

==================================================================  ==============
Contribution to the minimum core reset                              Length
==================================================================  ==============
core synchronizer and edge alignment                                3 core cycles
registered tree to the lanes                                        2 core cycles
lane pin register                                                   1 core cycle
one edge at every register, valid bits of every pipeline            1 core cycle
core reset seen in the ring domain of every node                    3 ring cycles
trip of a commit that entered just before ``ring_in_ready`` fell    26 ring cycles
==================================================================  ==============

The seven core cycles, 5.0 ns, lie inside the first ring cycle. The
ring-domain view must then hold until a commit that entered just before
``ring_in_ready`` fell has left the ring, so that no node copies it after its
core leaves reset. A node whose core is in reset forwards the commit at once,
two ring cycles a node, and 26 ring cycles, the commit's whole trip with every
pending bank free as measured in simulation, bounds this with margin. The
view also covers the status and commit handshakes, whose slower clock is the
ring clock. This gives 1 + 3 + 26 = 30 ring cycles. The lanes' 256-cycle clear
follows the release and lengthens the time to the first accepted word, not
the reset. **The minimum core reset is 32 ring cycles, 320 ns.**

==================================================================  ==============
Contribution to the minimum ring reset                              Length
==================================================================  ==============
ring synchronizer and edge alignment                                3 ring cycles
registered tree to the lanes                                        2 ring cycles
lane pin register                                                   1 ring cycle
one edge at every node register                                     1 ring cycle
ring reset seen in the core domain of each node and ``rast_calib``  3 core cycles
==================================================================  ==============

The core-domain view, 2.1 ns, completes within the last ring cycle, so 7 ring
cycles are needed. **The minimum ring reset is 16 ring cycles, 160 ns.**
Both minimums hold for each reset alone and for both together, from any state.

Clocks, modes and test
----------------------

=============  ============  ===========  ===========================================
Clock          Port          Period       Domain
=============  ============  ===========  ===========================================
``clk``        ``clk``       0.714 ns     core: the top's logic and every lane
``ring_clk``   ``ring_clk``  10 ns        configuration ring, asynchronous to ``clk``
=============  ============  ===========  ===========================================

=========  ===================================  ==========================
Mode       Case analysis                        Clocks
=========  ===================================  ==========================
func       ``scan_en`` = 0, ``test_mode`` = 0   ``clk`` 0.714 ns,
                                                ``ring_clk`` 10 ns
shift      ``scan_en`` = 1, ``test_mode`` = 1   both 10 ns
=========  ===================================  ==========================

The crossings between the domains are the two-stage synchronizers of the
resets and of the commit and status toggles, and the qualified data they
guard: staged values into the pending banks and status counters into the
holding registers. Nothing else crosses.

Every flip-flop is scanned. A chain stays in one clock domain, holds at most
1,000 flip-flops and never ends on a synchronizer's first stage. The chain
counts are given by the package constants ``LANE_CLK_CHAINS``,
``LANE_RING_CHAINS``, ``TOP_CLK_CHAINS`` and ``TOP_RING_CHAINS``. They were
set from the first synthesis at one chain more than the 1,000 limit needed in
each domain:

=========  ====================  ========================  ==========
Level      ``clk`` flip-flops    ``ring_clk`` flip-flops   Chains
=========  ====================  ========================  ==========
lane       about 14,650          about 350                 16 and 2
top        about 8,000           about 700                 10 and 2
=========  ====================  ========================  ==========

The top's own chains are scan ports 0 to 11, the ``clk`` chains first, and
lane *l*'s 18 chains are scan ports 12 + 18l onward, its 16 ``clk`` chains
before its two ``ring_clk`` chains, 84 scan ports in all. Each lane's chains
have their own top-level ports. Flip-flops become scan flip-flops after the
floorplan and are stitched by location after global placement. Once the
clock tree is built, each chain keeps its flip-flops and is stitched again in
the tree's order, leaf buffer by leaf buffer, so that a shift shares most of
its clock path and needs little hold padding. In RTL ``scan_out`` is tied to
0 and ``scan_in`` is unread.

Clock gates are the kit's integrated clock gate behind ``rast_clock_gate``,
with the test enable driven by ``scan_en`` or ``test_mode``. They gate the
configuration registers, the renderer, the convolution while a lane is
stopped, the queue read path and the ring nodes.

Floorplan
---------

Utilization at either level is the synthesized standard-cell area plus the
macro area, the lanes included at the top, over the core area. Both levels
start at 62%. The plan's first estimate rested on 0.14 um^2 a cell. The
outlines below come from the synthesis of the frozen RTL, and the flow keeps
them fixed from then on. The core keeps 1.08 um to the die edge on every
side.

=========================  ===============  ============================
Macro                      Size (um)        Area (um^2)
=========================  ===============  ============================
fakeram_256x64             16.72 x 42.0     702.2
fakeram7_128x64            16.72 x 21.6     361.2
fakeram_256x128            16.72 x 84.0     1,404.5
=========================  ===============  ============================

Lane
~~~~

The plan estimated 65,000 cells at 9,100 um^2, a lane of 140 x 174 um. The
synthesis of the frozen RTL gives these figures:

=================================  ==========================================
Figure                             Lane, frozen RTL
=================================  ==========================================
cells                              65,669: 65,660 standard cells and 9 SRAMs
standard-cell area                 9,809.8 um^2
SRAM area                          5,979.1 um^2
core at 62%                        143.154 x 177.930 um, 25,471.4 um^2
die                                145.314 x 180.090 um, 26,169.6 um^2
=================================  ==========================================

The core keeps the plan's aspect ratio of 174 to 140. The eight buffer SRAMs
stand upright in two columns of four along the west and east edges,
4 x 42 = 168 um of the 177.9 um core height. Their pins lie on one long edge,
so the west column is mirrored and both columns face the logic between them,
which is 143.2 - 2 x 16.72 = 109.7 um wide. The convolution sits
in the middle between the read-data registers of the two columns. The error
store stands near the south edge beside the quantizers, and the renderer and
control sit south, near the pins. All lane pins are on the south edge, on M5,
and every lane port is driven from or captured by a register within a few
microns of its pin.

Top
~~~

The plan estimated a die of 650 x 268 um, 2.4:1, from 30,000 cells at the
top. The synthesis of the frozen RTL, against the routed lane's slow view,
gives these figures, and the flow keeps this outline:

=================================  ==========================================
Figure                             Top, frozen RTL
=================================  ==========================================
cells                              24,699: 24,691 standard cells, 4 SRAMs and
                                   4 lanes
standard cells in the block        287,331 (4 x 65,660 + 24,691)
standard-cell area                 4,221.9 um^2
macro area                         110,296.3 um^2 (4 lanes of 26,169.6 um^2
                                   and 4 queue SRAMs)
core at 62%                        669.330 x 276.210 um, 184,875.6 um^2
                                   (61.9% once rounded to sites and rows)
die                                671.490 x 278.370 um, 2.4:1
=================================  ==========================================

The four lanes stand in a row along the north edge of the core, at
x = 30.1, 185.5, 340.8 and 496.2 um and y = 97.2 to 277.3 um. The channels
between them are 10.01 to 10.06 um wide, because the lanes' origins snap to
the placement grid, within the limit of 12 um. The south strip, 96.1 um high,
holds the input stage and the ring node at its west end and, beneath each
lane, its clip unit, its queue SRAM upright with its pins facing the clip and
the lane's pins, and its drive map. The queue SRAMs stand on the core's south
edge, at y = 1.1 to 85.1 um, which leaves an 11.6 um channel under the lanes
for the east-west wiring of the broadcast and the pending table. A soft
placement blockage keeps that channel free of logic. Each drive map stands
east of its queue SRAM in two regions. Its active table and lookup fill a
column of about 20.4 x 96.1 um along the SRAM's east side, so that the
pending table's wires reach the table bits over the SRAM on M6 and through
the channel above it alike, over the strip's whole height. Its port
registers, which take the lane's levels and drive the codes, fill a band of
about 20.3 x 10.8 um at the top of the strip below the lane's level pins, so
that they sit close to the M7 wires that carry the codes north. The scan swap
makes every flop anew, so placement returns the new flops to these regions.
SRAMs are placed unrotated or mirrored, never turned by 90 degrees, because
the fins run one way.

The keep-out for the chip's process and thermal monitor is 20 x 20 um on the
south edge below the centre of lane 1, at x = 248.1 to 268.1 um and y = 0 to
20 um. It holds no cell, macro or signal wire, and the broadcast runs above it.

=================================================  ======  ======================================
Pins                                               Edge    Order
=================================================  ======  ======================================
``trap_*``                                         west    within the strip's height
``ring_in_*``, ``ring_out_*``                      west    above the trapezoid pins
``dc_code``, ``dc_valid``, ``dc_band_start``       north   beam order, beam 0 at the west end,
                                                           each lane's pins above that lane
``clk``, ``ring_clk``, resets, ``scan_*``          south   clear of the keep-out
``test_mode``                                      south   clear of the keep-out
=================================================  ======  ======================================

West pins are on M4, north pins on M7 and south pins on M5, following the
layers' directions.

Routing and power
~~~~~~~~~~~~~~~~~

Lanes route signals and supply on M1 to M6, and their abstract blocks M1 to
M6. The top routes signals up to M7, and only M7 crosses a lane. The drive
codes of each lane run straight north over it on M7, between the top's M7
straps. M8 and M9 carry power only.

The lane's grid has M1 and M2 rails and M5 and M6 straps, with its supply
pins on M6. The top adds M7, M8 and M9, and its M7 straps over the lanes land
on the lanes' M6 pins. The top is fed at the chip's bumps, one VDD and one VSS
bump in every 50 um of each direction, each given as source points under its
16 um pad on the M9 straps.

=======  ===================================  =============================
Layer    Top straps, each net                 Reason
=======  ===================================  =============================
M7       0.544 um every 2.7 um                a via near every point of the
                                              lanes' 0.288 um M6 pins
M8, M9   1.4 um every 5 um, VDD and VSS       two or three straps under each
         2.5 um apart                         pad, 1.1 um apart (the wide
                                              metal rule asks 1.0 um)
=======  ===================================  =============================

Sign-off feeds each lane's current into its M6 pins, so the distance along a
pin to the nearest M7 via counts. With M7 every 10.8 um and M8 and M9 straps
of 2 um every 10 um, the top's drop was 4.4% with the lanes drawing 106 mW
each.

The 3% static drop is shared out, 0.5% inside a lane and 2.5% at the top,
because a lane's drop adds to the top's drop at the lane's pins. At about
2.5 W/mm^2 the top's drop with 50 um bumps is near 2.0%, and a lane needs
about 0.3%. A lane's SRAMs draw 35 mW (8 x 4 + 3) over its 0.026 mm^2, and
the top carries the whole block's current to the lanes' pins. The queue SRAMs
draw 6 mW each.

Timing plan
-----------

The slow corner is SS at 0.63 V and 100 C with 5% OCV, early and late, on cells
and nets, and 20 ps setup uncertainty. Hold is met at SS and FF with 8 ps
uncertainty. Instances that have only a typical timing view, the SRAMs, are
derated 10%. Long paths are cut in the RTL, not by the tools.

=================================  ======================================================
Budget                             Derivation
=================================  ======================================================
register to register               714 - 20 = 694 ps, less clock to output (about 60 ps
                                   for an LVT flip-flop at SS) and setup (about 15 ps)
trapezoid inputs                   arrive 320 ps into the cycle, so the port register
                                   takes them with 714 - 320 - 20 = 374 ps for the input
                                   buffer and wire, before any logic
``trap_ready``                     320 ps output delay, straight from its register
drive codes                        714 - 355 - 20 = 339 ps from the mean clock arrival
                                   to the pin, straight from registers in the strip
                                   and about 180 um of M7 over the lane
lane ports                         half the period, 357 ps, on each side of the pin
lane scan ports, functional mode   300 ps at the lane, 100 ps outside the top, since
                                   the chains carry no data with ``scan_en`` low
ring ports                         4 ns input and output delay on the 10 ns ring clock
resets                             asynchronous at the pin, bounded at 714 ps into the
                                   first synchronizer stage with no clock latency
SRAM read (estimate)               218 ps clock to output in the typical view, 240 ps
                                   with its derate, into a register beside the macro,
                                   about 400 ps left
SRAM inputs (estimate)             50 ps setup, 55 ps with its derate
=================================  ======================================================

The stages that bind are the in-row error loop, 16 copies, the multiplier
stages, the SRAM read and the broadcast along the strip, which crosses about
300 um in each of its two stages.

The top's ``clk`` reaches the lanes through a trunk of placed buffers: one at
the port, one at the port's x under the lanes, one midway between each pair
of lanes' clock pins, and a tap 7 um below each lane's clock pin. Each tap
drives its lane's clock pin and the top's registers and clock gates
nearest to it by x. The tree builder keeps the trunk, builds the tree
below each tap, and balances the top's registers against the lane's
insertion from the lane's timing model, so each side of a lane port keeps
half the period. ``ring_clk``, whose port is at the west end and which runs
at 10 ns, keeps the builder's own tree.

The plan put the insertion delay at about 300 ps at SS. Sign-off of release
1.1 (commit 5f721d9) gives the mean arrival at the registers from each clock
port:

===============================  ========  ========  ========
Clock, level                     SS        TT        FF
===============================  ========  ========  ========
``clk``, ``rast_lane`` alone     277 ps    205 ps    165 ps
``ring_clk``, ``rast_lane``      219 ps    162 ps    130 ps
``clk``, ``lorcha_rast``         481 ps    364 ps    296 ps
``ring_clk``, ``lorcha_rast``    519 ps    396 ps    326 ps
===============================  ========  ========  ========

Release 1.0 gave 469, 355 and 290 ps for the top's ``clk``, and 558, 432
and 359 ps for its ``ring_clk``, whose tree the builder made anew on release
1.1's placement.

The top's insertion is the arrival at a lane's clock pin plus the lane's
own, because the top's registers are balanced against the lane's registers.
The pins stand 150 to 320 um from the clock port, four or five buffer stages
away, and are reached in about 200 ps at SS, so the trunk does not bring the
top's insertion below that of the builder's own tree in release 1.0
(469 ps). What it changes is where the two clock paths of a lane port part.
The 5% derate acts on every part of them that they do not share, and at a
tap the lane and the top's registers around it share about 193 ps at SS.
Measured path by path in flat timing on release 1.1's layouts
(``scripts/lane_port_ocv.tcl``, the worst path to each of the 1,069 ends
across a lane port), the derates take at most 31.5 ps of setup at SS from a
lane port path, 27.2 ps on average, and at most 19.1 ps of hold at FF,
16.1 ps on average. In release 1.0, where the paths parted two to four
levels from the root, they took up to 38.1 and 23.3 ps.

Each queue SRAM is clocked about 60 ps ahead of the mean arrival of the
registers that write it. Its clock comes from the tree net within 50 um
whose arrival at SS, with the SRAM's own buffer and its wire (32 ps and
0.55 ps/um), lands the SRAM there. The SRAM's 50 ps hold check at its write
data and address pins then takes little padding, and the write path, 50 ps
of setup against a whole cycle, has the margin to give.

The input ports' budgets count from a reference register at the mean clock
arrival. The timer gives no reconvergence credit between that reference and
the register that captures an input, so the derates act on both whole clock
paths, about 10% of 290 ps at FF, and short input paths take hold buffers in
the flow. Flat timing counts the reference from the mean over the lanes'
registers as well, which lay 3.3 ps earlier at FF for ``clk`` and no earlier
for ``ring_clk`` on the layouts of commit c33cba1. The top's port ECO
therefore pads every input path to 18 ps of hold, the top's repair margin of
14 ps plus that loss. On release 1.1's layouts the loss is 4.0 ps, and flat
timing holds the inputs by 15.7 ps at FF.

The pending calibration table in ``rast_calib`` reaches the active tables of
the four drive maps along the south strip, about 500 um. That path is timed
as a two-cycle multicycle path. The pending table changes only in the cycle
after a commit is accepted at the top, and no drive map loads it within the
two cycles after that. A drive map loads the table one cycle after its lane's
``lvl_switch``, and the lane's ``lvl_pending`` is high until that
``lvl_switch`` has left the lane. ``lvl_pending`` reaches the acceptance in
``rast_calib`` through the drive map's register and one more, so the last
load for an earlier commit comes at least three cycles before the table
changes, with or without a ring reset. The load for the new commit follows
only after the commit word has travelled the ring to that lane and the lane
has copied it, tens of core cycles later. An assertion in ``rast_calib``
checks in every simulation that no drive map loads the pending table in the
cycle after it changes.

At most 25% of the cells at each level are SLVT. The base design stays a few
points below that, about 20%, so that the late kit update can still upsize.
The rest are LVT.

The late kit update bans every xp33 cell and every AOI or OAI cell of four or
more inputs, and raises wire capacitance 10% on M1 to M7. Swapping a
four-input AOI for its allowed equivalent costs 25 to 40 ps at SS. The kit
derivation and the swap are run on a routed database of each level, and the
setup reserve that the base design keeps at SS is set to the loss they
measure. On the lane's first routed trial the swap replaced 1,200 banned
instances (almost all OAI22) and the endpoints within 100 ps of failing lost
5.8 ps at the median, 40.1 ps at the 99th percentile and 62.5 ps at worst,
the RC change alone at most 14.7 ps. The top holds few banned cells (19 in
its trial), and its core-clock endpoints lost at most 29.1 ps, almost all of
it to the higher wire capacitance, worst on the broadcast along the strip.
Closure therefore keeps
a **setup reserve at SS of 65 ps in the lane and 30 ps at the top**, so that
the update needs no repair of setup. Repair in the flow aims 5 ps above each.
The update itself is an ECO on the closed databases: the lane first, whose
views are then written again on the updated kit, and then the top, which
reads those views. Each level has its own sign-off configuration for it,
with the same limits and a frozen table whose start is the closed layout.

Design rules (slew, capacitance and fanout against the library's limits,
320 ps of slew at SS for every cell pin) are repaired three times. Placement
repairs them against the flow's own 150 ps. The timing repairs after the
clock tree and on the global routes take buffers out, some of them buffers
that placement put in for slew, so both stages repair design rules again
after their timing repair, with **33% of each limit in hand** on the
estimated wires. On the top of release 1.1, nets that the tree stage
estimated over 150 ps of slew read up to 1.347 times that once routed and
extracted, and the updated kit's extraction read up to 1.103 times the
installed kit's on nets over 150 ps; a net at 1 / (1.347 x 1.103) = 67% of
its limit on the estimate therefore still meets it on the updated kit. The
kit update's ECO repairs design rules on the updated extraction before it
repairs timing, with **10% in hand**: the flow's extraction read 0.3% under
sign-off's on the worst net of release 1.1, and the nets that the repair
makes are estimated until they are routed. Its setup repair takes out no
buffers. The lane's nets stood at 56% of their slew limit or less on release
1.1's layouts, 60% on the updated kit, so these repairs leave the lane
unchanged.

Crosstalk is not analysed. Sign-off's timing, like the flow's, counts each
coupling capacitance of the extraction as a capacitance to ground at its full
value, which holds while the neighbouring wire is quiet, so the delay that a
switching neighbour adds to an edge or takes from it is not seen, and no
sign-off check looks for it or for glitches. The 20 ps setup uncertainty and
the 5% derates were not sized for it. What bounds the exposure is the slew
limit, 320 ps at every pin and 60 ps at clock pins at TT, and the design-rule
margins above, since a slow edge is the one that a neighbour moves most. At
the top, the router's setup repair on the global routes and on the extracted
wires reports 17,599 to 18,845 input pins in release 1.2, and 18,112 to
18,244 in the 1.5 GHz grade's first build, whose own edge is slower than
71.263 ps, a threshold of the router's that is the same at 714 and 666 ps.
Almost all of them lie in the south strip rather than between the lanes, and
on the grade's layouts the slowest are scan-enable pins, which hold still in
functional mode. The block is
therefore not signed off for crosstalk, and an analysis with timing windows
is left to the chip's sign-off.

The top's repairs time its drive-code outputs and ``trap_ready`` from the
clock edge 429 ps late, 442 ps in the kit update's ECO, with no reference
pin. These are flat timing's reference arrivals for ``clk`` at SS on the
installed and updated kits, from the register nearest the mean arrival over
both levels' registers. Flat timing then credits the common clock path of
that register and the launching one on top, 9.7 to 20.6 ps on the worst
output, depending on which lane the register stands in.

1.5 GHz grade
~~~~~~~~~~~~~

The 1.5 GHz grade runs ``clk`` at 666 ps from the same RTL and testbench,
with the 1.4 GHz design's outline, ports, pin shapes and pin order, port
budgets in picoseconds, ring and shift clocks and uncertainties, so it takes
the 1.4 GHz block's place in the chip's floorplan. Its levels are signed off
as ``rast_lane_1500`` and ``lorcha_rast_1500``, whose limits differ from the
1.4 GHz ones only in the period and in the SRAMs' power, scaled by frequency
to 4.29, 3.22 and 6.43 mW. The grade is built on the updated kit from
synthesis on, so it never holds a banned cell and needs no swap.

The period is set once, as the grade's ``clk_period_ps`` in
``constraints/grades.toml``. Both levels' constraints read it in both modes,
synthesis and the flow read those constraints, and
``scripts/grade_designs.py`` writes the grade's design descriptions from it,
which give the testbench its clock period. The released design keeps its own
714 ps.

=================================  ======================================================
Budget at 666 ps                   Derivation
=================================  ======================================================
register to register               666 - 20 = 646 ps, less clock to output and setup
trapezoid inputs                   666 - 320 - 20 = 326 ps for the input buffer and wire
                                   into the port register
``trap_ready``                     320 ps output delay, straight from its register
drive codes                        666 - 355 - 20 = 291 ps from the mean clock arrival
                                   to the pin
lane ports                         half the period, 333 ps, on each side of the pin
``scan_en``, ``test_mode``         half the period, 333 ps, at the top
resets and crossings               bounded at 666 ps with no clock latency
SRAM read (estimate)               240 ps with its derate, about 350 ps left
=================================  ======================================================

The grade keeps the clock-tree targets of the 1.4 GHz design: 50 ps of slew
at SS and 25 ps of skew for the builder, the trunk to the lanes' clock pins,
and the top's registers balanced against the lanes' insertion. The SLVT plan
is unchanged as well. Placement and each later repair swap slack-rich SLVT
cells back to LVT down to 23% and then repair with LVT alone, within the 25%
limit.

The setup reserve that the 1.4 GHz design keeps for the kit update does not
apply to the grade, which starts on the updated kit. Repair aims 10 ps above
zero at both levels, for the flow's extraction against sign-off's and, at
the top, for flat timing against the top alone. The design-rule margin comes
from the routed-to-estimated ratio alone, since the kit's 10% no longer comes
on top of a closed layout: a net at 1 / 1.347 = 74% of its limit on the
estimate meets it once routed, so the grade keeps **26% of each limit in
hand** after the tree and on the global routes.

The grade's top times its drive-code outputs and ``trap_ready`` as flat
timing does, from flat timing's reference arrival for ``clk``, which the
flow measures on the grade's own database. After the tree is built, and
again on the global routes, the top as it stands is written out with its
estimated parasitics and timed flat at SS together with the final lane, and
the earliest arrival at the register that flat timing takes as its reference
is the figure. On estimated wires the figure reads later than on the routed
layout: 501.1 ps after the tree and 518.8 ps on the global routes of the
grade's build of commit 86fb6dd, against 485.1 ps in flat timing of its
final layout. It follows the tree. Taken the same way on release 1.2's tree,
it reads 453.3 ps, 47.8 ps earlier, while flat timing of release 1.2's final
layouts on the updated kit reads 439.0 ps, 46.1 ps earlier than the grade's.
On the global routes the drive-code outputs, timed from that figure, read 50
to 60 ps short, while they end met once routed. Setup repair there must not
stop at them, so at the grade's top it goes on to close the ends within
reach, such as the trapezoid inputs.

The grade's clock tree needs one more repair. On the updated kit's wires the
builder's leaves left 131 clock pins over the flow's 55 ps at SS, against 3
in release 1.2, and a copy of the leaf driver for each, as the 1.4 GHz flow
gives, loaded those leaves until a routed pin reached 68.5 ps at TT against
the 60 ps limit. In the grade a register's clock pin over 55 ps gets a small
buffer halfway along its wire, and an SRAM's clock pin, of 25 fF, gets the
SRAM clock buffer at the pin, in up to two passes.

Both levels of the grade end with ECO stages on the routed database. The
lane takes the input ports' hold ECO with its own repair margin of 15 ps,
since detailed routing can leave a scan input into the first flip-flop of its
chain short of hold where the global routes held it. The top then mends its
drive-code outputs against flat timing's reference measured on the routed
top itself (``flow/eco_outputs.tcl``). The reference and flat setup are
taken with the extracted parasitics, the outputs are timed from that
reference and repaired with every other cell locked, the output registers
may take a stronger scan flip-flop, and only the nets whose pins changed
are routed again. The top alone reads the outputs more pessimistically than
flat timing, which credits the clock path that the reference register shares
with the drive maps, so the repair aims at a margin of 12 ps less that
measured difference. On the layouts of commit 479430d the routed reference
read 454.9 ps against 476.9 ps on the global routes, and flat setup read
-14.1 ps before the stage and +4.2 ps after it, with 25 cells changed.

Verification
------------

The reference model is ``model/lorcha_model.py``. It follows this
specification bit for bit and is checked by ``model/test_model.py``. The
self-checking testbench compares every drive code with values derived from the
model.

Expected results
~~~~~~~~~~~~~~~~

A test case is a list of 128-bit input words and a configuration for each lane
and band. ``encode_trapezoid_word``, ``end_of_band_word`` and
``end_of_frame_word`` build the words, and ``Config`` holds a profile, *norm*,
split, table and lane enables, with ``DEFAULT_CONFIG`` as after reset.

``simulate(words, configs, R)`` returns, for each lane, the list of its
decided bands in order. Each entry carries the band's codes (an *R* x 1,024
array), its levels, its first-band and last-band flags and its render count.
``configs`` is one ``Config``, a function of (lane, band) or a dictionary
keyed by (lane, band). The band index counts from the core reset. For band
*k* of lane *l* the model takes the profile, *norm*, split and table from the
configuration of (*l*, *k*), and the lane enable bit *l* from it as well for
the clipping of band *k*. The last band of the input is decided only when an
end of frame closes it, as in the design.

``lane_code_slice(codes, c)`` packs column *c* of a band into the value of
lane *l*'s slice ``dc_code[8R(l+1)-1:8Rl]``, and ``lane_code_stream`` lists a
lane's valid output cycles as pairs of band start and that value.
``count_input_words`` gives the expected words-accepted and words-dropped
counters, ``render_budget_counts`` the render count of every band in every
lane, to be held to the render budget (``RENDER_BUDGET_WORDS`` holds 720, the
budget at *R* = 2 and 3), and ``configuration_words`` and ``ring_write``,
``ring_read`` and ``ring_commit`` the ring words of a configuration.

Configuration switches
~~~~~~~~~~~~~~~~~~~~~~

The band at which a commit takes effect is free within a window, and the
testbench accepts any band in it. In lane *l*, let *a* be the number of bands
whose ``dc_band_start[l]`` has been seen when the commit is accepted at
``ring_in``, and *c* the number seen when it leaves at ``ring_out``. Because
the lane's latency is below a band time, the decider is then at most one band
ahead of the output, and the new profile and table take effect at a band *k*
with *a* <= *k* <= *c* + 1. The bands before *k* use the previous
configuration and the bands from *k* on use the new one.

The lane enables switch at a band *e* of the input stream, the same band in
all four lanes. With *a'* the number of bands whose first word the input has
accepted when the commit enters the ring, and *c'* that number when it
returns, *a'* <= *e* <= *c'*.

Because the errors carry from band to band, a candidate fixes every later
band. The generator runs the model once for each candidate pair (*e*, *k*) of
a lane, and the testbench keeps each candidate that matches every band seen
so far and fails when none is left.

Runs
~~~~

===============  ================================================================================
Run              Content
===============  ================================================================================
``smoke``        ring reads and writes of every kind, hops that reach no node, a few bands in
                 every lane
``random``       random configurations and bands with malformed words and reserved bits, two
                 frames, one of them with gaps in the input stream
``workload``     sustained random workload within the render budget, prints
                 ``FIGURE spots_per_cycle`` (at least 15.8) and gives the activity for power
``dense``        full-coverage bands back to back and one-row trapezoids, prints the decider's
                 wait cycles
``frames``       a single-frame job and back-to-back frames with coverage at both edges
``edges``        abutting trapezoids, saturation, swath edges and halo
``queue``        long single-swath runs at one word a cycle with the lane stalled and running,
                 with an assertion that no word is lost or duplicated
``commit``       a commit then immediate writes mid-band, commits of profile and table between
                 and within frames, checked band by band
``reset_core``   ``rst_n`` alone in mid-traffic, then a frame checked
``reset_ring``   ``ring_rst_n`` alone in mid-traffic and during a commit, an access in the first
                 cycle after each reset, and twice a ring reset 22 ring cycles after a commit
                 that every busy lane copied, with the next commits sent at once and one lane's
                 switch to the cut commit timed to the cycle after the top could first take the
                 next, checked band by band
``reset_both``   both resets at their minimum length from a random start and in each cycle of a
                 transfer between the clocks
``reset_sweep``  error splits changed between bands and frames, a core reset of exactly its
                 minimum length in each of 30 ring cycles of a commit's trip, and in each of
                 ten core cycles around an error store write, each followed by a checked frame
===============  ================================================================================

``spots_per_cycle`` is the sum over the lanes of each lane's codes divided by
the cycles from that lane's first to its last valid output. The project's own
scripts cover proofs that five of the top's surviving mutants change no
output under the input rules (``make formal``), the scan shift of every chain, a four-state reset simulation in
which no control output is unknown after reset, flat timing across both
levels, the SLVT share, utilization, channel widths, the keep-out, pin sides,
macro orientation and routing layers.
