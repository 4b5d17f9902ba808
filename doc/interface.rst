======================
LORCHA-RAST interfaces
======================

This document gives everything that is seen at the ports and registers of
``lorcha_rast`` and at the ports of its partition ``rast_lane``: the port
tables, the handshakes, the register map, and the outcome wherever two
requests meet on one address or resource. The behaviour behind the ports is
specified in the LORCHA-RAST specification. A figure of N cycles after an
event at a clock edge means that the new value is first sampled at the N-th
edge after it.

``lorcha_rast`` ports
---------------------

*R* is ``ROWS_PER_BAND`` (4). Edges name the side of the die. Input and output
delays count from the mean clock arrival at the registers.

=====================  ===  ==========  ==============  ======  =================================================
Port                   Dir  Width       Clock           Edge    Meaning
=====================  ===  ==========  ==============  ======  =================================================
``clk``                in   1           (core clock)    south   core clock, 714 ps
``ring_clk``           in   1           (ring clock)    south   configuration ring clock, 10 ns, asynchronous
``rst_n``              in   1           asynchronous    south   core reset, active low
``ring_rst_n``         in   1           asynchronous    south   ring reset, active low
``trap_valid``         in   1           ``clk``         west    a trapezoid word is offered, 320 ps input delay
``trap_data``          in   128         ``clk``         west    trapezoid word, 320 ps input delay
``trap_ready``         out  1           ``clk``         west    the word offered in this cycle is taken, from a
                                                                register, 320 ps output delay
``dc_valid``           out  4           ``clk``         north   bit *l*: lane *l*'s codes are valid, 355 ps
                                                                output delay
``dc_band_start``      out  4           ``clk``         north   bit *l*: lane *l*'s codes are column 0 of a
                                                                band, 355 ps output delay
``dc_code``            out  32R (128)   ``clk``         north   beam *b*'s drive code at [8b+7:8b], beam order,
                                                                355 ps output delay
``ring_in_valid``      in   1           ``ring_clk``    west    a ring word is offered, 4 ns input delay
``ring_in_data``       in   32          ``ring_clk``    west    ring word, 4 ns input delay
``ring_in_ready``      out  1           ``ring_clk``    west    the word offered in this cycle is taken, 4 ns
                                                                output delay
``ring_out_valid``     out  1           ``ring_clk``    west    a returning ring word, 4 ns output delay
``ring_out_data``      out  32          ``ring_clk``    west    returning ring word, 4 ns output delay
``scan_en``            in   1           static          south   scan shift enable
``test_mode``          in   1           static          south   test mode, bypasses the reset synchronizers
``scan_in``            in   84          (shift clocks)  south   one per chain, lane *l* at [12+18l+17:12+18l]
``scan_out``           out  84          (shift clocks)  south   one per chain, as ``scan_in``
=====================  ===  ==========  ==============  ======  =================================================

Beam *b* = R l + i is row *i* of lane *l*. Beam 0 is at the west end of the
north edge, and each lane's code pins lie above that lane. The scan port
width is ``rast_pkg::SCAN_CHAINS``, 84. The top's own chains are bits 0 to 11
(0 to 9 on ``clk``, 10 and 11 on ``ring_clk``), and lane *l*'s 18 chains
follow from bit 12 + 18l (the first 16 on ``clk``, the last two on
``ring_clk``). In shift mode every
port has 4 ns input and output delay on the 10 ns shift clocks.

``rast_lane`` ports
-------------------

Every lane pin is on the lane's south edge. Every lane port is driven from or
captured by a register close to its pin, and each side of a port has half the
period, 357 ps on ``clk`` and 5 ns on ``ring_clk``.

=====================  ===  ==========  ==============  ========================================================
Port                   Dir  Width       Clock           Meaning
=====================  ===  ==========  ==============  ========================================================
``clk``                in   1           (core clock)    core clock
``ring_clk``           in   1           (ring clock)    ring clock
``rst_n``              in   1           ``clk``         core reset from the top's tree, active low, synchronous,
                                                        registered again at the pin
``ring_rst_n``         in   1           ``ring_clk``    ring reset from the top's tree, active low, synchronous,
                                                        registered again at the pin
``trap_valid``         in   1           ``clk``         a lane word is offered by the queue
``trap_data``          in   96          ``clk``         lane word in swath coordinates
``trap_ready``         out  1           ``clk``         the word offered in this cycle is taken
``lvl_valid``          out  1           ``clk``         ``lvl_level`` holds a column
``lvl_band_start``     out  1           ``clk``         the column is column 0 of a band
``lvl_switch``         out  1           ``clk``         a newly activated configuration starts here, also
                                                        with ``lvl_valid`` = 0 as a token
``lvl_pending``        out  1           ``clk``         the lane holds a configuration whose ``lvl_switch``
                                                        has not yet left it
``lvl_level``          out  6R (24)     ``clk``         row *i*'s level at [6i+5:6i]
``ring_in_valid``      in   1           ``ring_clk``    a word from the previous node
``ring_in_data``       in   32          ``ring_clk``    ring word from the previous node
``ring_in_ready``      out  1           ``ring_clk``    the node is out of ring reset, its core is not in reset
                                                        as seen in the ring domain, its handshake clears have
                                                        ended, and no commit handshake is open in it (0 from
                                                        the cycle after its commit request until the cycle
                                                        after the acknowledge returns, about two cycles as a
                                                        commit passes)
``ring_out_valid``     out  1           ``ring_clk``    a word to the next node
``ring_out_data``      out  32          ``ring_clk``    ring word to the next node
``scan_en``            in   1           static          scan shift enable
``test_mode``          in   1           static          test mode
``scan_in``            in   18          (shift clocks)  chains 0 to 15 on ``clk``, chains 16 and 17 on ``ring_clk``
``scan_out``           out  18          (shift clocks)  as ``scan_in``
=====================  ===  ==========  ==============  ========================================================

The lane's ``ring_in_ready`` is not a flow control. The links between nodes
have no ready, and the top ANDs the four lanes' ``ring_in_ready`` into its
own. The lane's ``rst_n`` and ``ring_rst_n`` need the top's minimum lengths at
its pins, and its outputs take their reset values within three cycles of
their own clock.

Handshakes
----------

Trapezoid stream
~~~~~~~~~~~~~~~~

A word transfers at a rising edge of ``clk`` at which ``trap_valid`` and
``trap_ready`` are both 1. No other rule binds the source: it may offer,
withdraw or change a word that has not transferred, and a word offered while
``trap_ready`` is 0 has no effect. ``trap_ready`` comes from a register and
does not depend on ``trap_valid`` in the same cycle. Every transferred word is
counted as accepted, and the drop rule then applies. The same rule holds at
the lane's ``trap_valid``, ``trap_data`` and ``trap_ready``.

``trap_ready`` is 0 within six core cycles of ``rst_n`` falling, through the
core reset, and until every lane has finished its 256-cycle clear, at most
270 cycles after ``rst_n`` rises. Words transferred in the cycles before the
reset reaches the input register are lost with every other word in flight.

Drive codes
~~~~~~~~~~~

Each lane's outputs form one stream without a ready. In a cycle with
``dc_valid[l]`` = 1, lane *l*'s slice ``dc_code[8R(l+1)-1:8Rl]`` carries
column *c* of all *R* rows of one band, and ``dc_band_start[l]`` is 1 exactly
when *c* = 0. Columns come in order 0 to 1,023 and bands in order. Within a
band the valid cycles follow each other without a gap. Between bands there is
no gap while the renderer keeps up, and otherwise ``dc_valid[l]`` stays 0
until the next band is ready. While ``dc_valid[l]`` is 0, lane *l*'s codes
hold their last value and ``dc_band_start[l]`` is 0. ``dc_valid`` is 0 within
six core cycles of ``rst_n`` falling and through the core reset, and the codes
read 0 from the reset until the lane's first valid code. A code leaves its
register three cycles after the lane's ``lvl_*`` outputs carry its level.
The first band after a core reset, and every band after an end of frame, is
the first band of a frame. Codes of different lanes are not aligned with each
other.

The lane's ``lvl_*`` outputs follow the same rules, with ``lvl_level`` in
place of the codes, except that ``lvl_level`` has no reset and carries no
meaning while ``lvl_valid`` is 0. A ``lvl_switch`` with ``lvl_valid`` = 0 is
an idle token and carries no column.

Configuration ring
~~~~~~~~~~~~~~~~~~

A word enters at a rising edge of ``ring_clk`` at which ``ring_in_valid`` and
``ring_in_ready`` are both 1. A word offered while ``ring_in_ready`` is 0 is
ignored. Every word that enters comes back at ``ring_out`` with
``ring_out_valid`` = 1, for one cycle, in the order of entry. A read, write or
no-operation word returns 11 cycles after it entered, and a commit later.
``ring_out`` has no ready, and the host must take every returning word.
Executed words return with hop 0. A read returns with the register's value in
its data field, and every other word returns with the data it entered with. A
commit returns unchanged. A read, write or no-operation word with hop 6 or 7
reaches no node and returns with hop 1 or 2.

The fields are op [31:30] (0 read, 1 write, 2 commit, 3 no operation), hop
[29:27], addr [26:16] and data [15:0]. Hop 1 selects the top's node and hop
2 + *l* lane *l*.

``ring_in_ready`` is 0:

* within six cycles of ``ring_rst_n`` falling, while the ring reset is
  active, and until its release has reached every node, at most 8 cycles
  after ``ring_rst_n`` rises (7 after the first ``ring_clk`` edge that
  samples the release)
* within five cycles of ``rst_n`` falling, while the core reset is active as
  seen in the ring domain, and until every node has cleared its ring end of
  the handshakes, at most 8 cycles after ``rst_n`` rises

``ring_in_ready`` falls at the edge at which a commit enters and is 1 again in
the cycle after the one in which the commit is at ``ring_out``.

A commit passes every node and makes each copy its staged registers into its
pending bank. A node whose pending bank is still busy with the previous
commit holds the commit word until it is free, so the return of a commit can
take longer than a band time. While a lane's frame is open (the last band it
started not the last of its frame), a commit after the first returns only
after that lane's next band start, so a host must not wait for that return
before sending the band's trapezoids. When the commit returns, every node has
copied.

Outputs while their valid is 0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every output has a value in every cycle. The table gives it for the cycles in
which the output's own valid is 0, or in which the output carries no transfer.
A value given as free may change in any cycle and must not be used. The first
six core cycles of a core reset, in which the reset is still on its way to the
output registers, are excluded.

======================  =================  ====================================================
Output                  Level              Value while its valid is 0
======================  =================  ====================================================
``dc_code`` (lane *l*)  ``lorcha_rast``    the last valid code of lane *l*, or 0 from a core
                                           reset until lane *l*'s first valid code
``dc_band_start[l]``    ``lorcha_rast``    0
``ring_out_data``       ``lorcha_rast``    the last word returned with ``ring_out_valid`` = 1,
                                           free after a ring reset until the next word returns
``scan_out``            both               free with ``scan_en`` = 0. The RTL drives 0, and after
                                           the chains are stitched each bit follows the last
                                           flip-flop of its chain
``lvl_level``           ``rast_lane``      free, because it has no reset and the quantizer
                                           computes it in every cycle
``lvl_band_start``      ``rast_lane``      0
``ring_out_data``       ``rast_lane``      the last word forwarded with ``ring_out_valid`` = 1,
                                           free after a ring reset until the next word
======================  =================  ====================================================

``trap_ready``, ``ring_in_ready``, ``dc_valid``, ``ring_out_valid`` and the
lane's ``lvl_valid``, ``lvl_switch`` and ``lvl_pending`` are flags with a value in every cycle,
given in the handshakes above and in the resets below.

Register map
------------

.. include:: register_map.inc

Where requests meet
-------------------

Queue push against pop
~~~~~~~~~~~~~~~~~~~~~~

Each queue has one single-port 256x128 SRAM, a write FIFO of 6 words and a
two-word output buffer toward the lane. In every case the lane receives the
words kept for it in the order in which they were accepted at the input, each
exactly once.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case in one cycle
     - Outcome
   * - SRAM empty, no read in flight, output buffer has room, write FIFO
       empty, push
     - the pushed word goes straight into the output buffer
   * - SRAM empty, no read in flight, output buffer has room, write FIFO not
       empty
     - the oldest waiting word goes into the output buffer, and a pushed word
       enters the write FIFO
   * - any other cycle with a word waiting or pushed
     - the write wins the port with the oldest waiting word, or with the
       pushed word when none waits, and any other pushed word enters the
       write FIFO
   * - output buffer empty, no read in flight, SRAM holds a word
     - the read wins the port, and a pushed word enters the write FIFO
   * - no write, SRAM holds a word, output buffer with a read in flight holds
       at most one word
     - the port reads
   * - lane takes a word while another enters the output buffer
     - both happen, and the order is kept

A read in flight counts as a word in the output buffer, and two reads that win
the port are at least three cycles apart. The write FIFO grows only when a
read wins the port in a cycle with a push. ``trap_ready`` is set for the next
cycle only when every queue has room for F = 13 more words, counting the SRAM,
the output buffer, a read in flight and the write FIFO, and its write FIFO has
room for ceil(F / 3) = 5 more words. That is, at most 245 of its 258 words are
in use and at most one word waits in its write FIFO. F counts the words that
may still be pushed after the queue state that decided ``trap_ready``. A full
queue stops the whole stream. A
run of words for one swath at one word a cycle passes at full rate while the
lane takes a word every cycle, and slows the stream through ``trap_ready``
while the lane is stalled.

Renderer against renderer, window and clear
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When two read-modify-writes of the renderer meet on one word, the result
equals the two additions done in order, each saturating at 255. Because the
additions are non-negative, this is the saturated sum of all the coverages
added to the word, in any order. Two read-modify-writes of one word that
issue 1 to 7 cycles apart are forwarded from a seven-entry history of the sums
in flight, 8 cycles apart never happens, and from 9 cycles apart the SRAM
holds the earlier sum when the later one reads.

The window's reads, the clears and the renderer meet only on an SRAM's port,
never on one word. The renderer writes only rows of band *m*, which it may
begin after the decider has begun band *m* - 2 and the clears of those rows
are complete. The window then reads rows of bands *m* - 3 to *m* - 1 and the
clears touch only rows that the window has finished. On the port the window's
read wins, then the clear, then the renderer's write, then its read. The
renderer never loses the port, because its walk issues a word only when the
word's SRAM is free of window and clear traffic at both its read and its
write slot, and otherwise waits. The outcome is the same in every order, and
only the render budget depends on the waits.

Error store read against write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In band *n* the first row reads word *w* of the error store before it reaches
column 8w, and the last row writes word *w* after it has left column
8w + 7. The read of a word by band *n* returns the word written by band
*n* - 1, because that write came about a band time earlier, and it comes
before band *n*'s own write of the same word. A first band of a frame uses
zero in place of what it reads and still writes. When a read and a write of
different words meet, the read is served first and the write in the next
cycle. The outcome does not depend on that order.

Commit against a band in progress
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A whole band always uses one configuration: one profile, *norm*, split and
table in the lane's decision, and one set of lane enables at the input. The
band at which a commit takes effect in a lane is free between the band in
progress in that lane when the commit enters the ring, which keeps the
previous configuration, and the first band that starts after the commit
returns, which uses the new one. The lane's drive map switches its table at
the same band as its lane, in the column of ``lvl_switch``. An idle lane,
with no band in progress and the last band it started the last of its frame,
activates the configuration at once and sends ``lvl_switch`` as a token, and
its next band uses it. Different lanes may
switch at different bands.

The lane enables switch at one band of the input stream for all four lanes,
free between the band whose words the input is taking when the commit enters
and the first band whose first word the input accepts after the commit
returns.

A second commit is accepted only after the first has returned. Its copy into
the top's pending bank waits until every drive map has loaded the first
commit's table, no lane holds a configuration whose switch has yet to leave
it, and the input has loaded its lane enables, and a lane's copy waits until
the first commit's switch has left that lane. The input loads new
lane enables at once when they equal the active ones or when the last word it
accepted was a control word, and otherwise at the next control word. When the
first commit changed the lane enables in mid-band, the second commit therefore
waits at the top's node, with ``ring_in_ready`` 0, until the input stream
reaches a band edge. A commit never changes a table or profile that an
earlier band has yet to use, also after a ring reset that cut a commit (see
below).

Writes against a commit
~~~~~~~~~~~~~~~~~~~~~~~

Ring words execute in each node in the order of entry. Every write that
entered before a commit is copied by that commit in every node, and no word
enters behind a commit until it has returned. A write that enters after the
return is copied by the next commit only. Writes between commits change no
pending or active configuration.

Write and read of one staging register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A node executes at most one word a cycle, in the order of entry. A read
returns the value of the latest write to the same register that entered the
ring before it, or the default if there was none since the last ring reset.
A write to a status register or to an address without a register changes
nothing.

Status read against a counter update
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A status read returns the holding register, the counters as they were at the
last completed status handshake, captured at most five ring cycles before the
read enters its node. Counters that change in the same cycle are captured
together, so the three values of one node always come from one core cycle.
After traffic stops, the values read settle within 8 ring cycles to the final
counts.

Ring words during a reset
~~~~~~~~~~~~~~~~~~~~~~~~~

=========================================  ===================================================================
Case                                       Outcome
=========================================  ===================================================================
word offered during either reset           ignored once ``ring_in_ready`` is 0. A word taken before then is one of
                                           the words on the ring
words on the ring at a ring reset          discarded when the reset reaches their node. ``ring_out_valid`` and
                                           ``ring_in_ready`` are 0 within six cycles of ``ring_rst_n`` falling, and
                                           a word that reaches ``ring_out`` before then returns normally
words on the ring during a core reset      continue and return. Reads return the holding registers, and writes
                                           reach the staging registers
commit on the ring during a core reset     every node in reset forwards it without copying, so it is applied
                                           nowhere, and the pending banks hold the defaults after the reset
commit on the ring during a ring reset     discarded. Each node's pending bank holds its earlier value, that
                                           commit's staged values, or the defaults, and the activation
                                           counters show which lanes activated a configuration. A lane
                                           that copied the commit activates it at its next band start with
                                           the table that the top copied for it, and the next commit waits
                                           at the top's node until every such lane has done so
first cycle after a reset                  ``ring_in_ready`` is still 0, and a word offered then is ignored.
                                           The first word taken after ``ring_in_ready`` rises executes
                                           normally
=========================================  ===================================================================

After a core reset the staging registers still hold the last values written,
and a commit alone restores them as the configuration. After a ring reset the
host writes the configuration again and commits it.

Resets at the ports
-------------------

==============  =========================  ==================================================================
Reset           Minimum length             Ports held while it is active
==============  =========================  ==================================================================
``rst_n``       32 ``ring_clk`` periods,   ``trap_ready`` = 0 and ``dc_valid`` = 0 within six core cycles of
                320 ns                     ``rst_n`` falling, ``ring_in_ready`` = 0 within five ring cycles
``ring_rst_n``  16 ``ring_clk`` periods,   ``ring_in_ready`` = 0 and ``ring_out_valid`` = 0 within six ring
                160 ns                     cycles of ``ring_rst_n`` falling
==============  =========================  ==================================================================

Both clocks run while either reset is asserted. The minimum lengths hold for
each reset alone and for both together, from any state. The derivation is in
the specification's section on resets.
