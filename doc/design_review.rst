=============
Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below came with a concrete failing
case, and every fix is part of the specification. The last column names the
testbench run, flow check or run record that covers the case. A row states no
result, and the run records give the results.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - After a core reset in mid-traffic the row buffer still holds the old
       frame's coverage, or unknown contents in gate simulation, and the new
       frame's first bands are added onto it.
     - serious
     - After a core reset each lane clears its eight SRAMs and the halo array
       in 256 cycles before it takes a word from its queue, and
       ``trap_ready`` stays low until every lane has finished.
     - bench run ``reset_core``, and gate simulation from random starts
       (sign-off's gatesim)
   * - DR-2
     - Rows released by band *n* - 1 were cleared in one sweep that ran long
       into the next band, while band *n* + 3 was already being rendered into
       them, so new coverage was wiped or stale coverage kept.
     - serious
     - Each word is cleared right after the window's last read of it, so the
       rows of band *n* - 1 are clear by the end of band *n*, and the renderer
       starts a band only when the clears of its rows are complete.
     - bench run ``dense``
   * - DR-3
     - The last band of a frame waited for a next band that never came, and
       the window mixed the last rows of one frame with the first rows of the
       next.
     - serious
     - Bands carry first and last flags, rows outside the frame read as zero,
       and an end of frame counts as the next band rendered.
     - bench run ``frames``
   * - DR-4
     - A lane copied the staged configuration at its next band start, up to a
       band time after the commit, while the host was already writing the
       next profile, so a mixed or metastable copy resulted.
     - serious
     - Three banks: staging, pending and active. Pending takes the staged
       values within a few core cycles of the commit and acknowledges, and
       ``ring_in_ready`` stays low until the commit has passed every node.
     - bench run ``commit``
   * - DR-5
     - The top's table switched at once while each lane still had two bands
       of old-profile levels in flight, and the lane's stages switched at one
       instant across a skewed pipeline.
     - serious
     - A switch flag travels with the band start through every lane stage to
       ``lvl_switch``, and each drive map keeps its own active table and
       switches on its lane's flagged band.
     - bench run ``commit``
   * - DR-6
     - A word sent in the first cycle after a ring reset was dropped by a lane
       node still in reset, and a core reset left the two ends of the commit
       toggle out of step, so a commit was applied or lost by parity.
     - serious
     - ``ring_in_ready`` stays low until every node is out of reset. Each
       domain's reset is synchronized into the other and clears both ends of
       every handshake, and a core reset returns pending and active to their
       defaults.
     - bench runs ``reset_ring``, ``reset_core`` and ``reset_both``, and the
       four-state reset simulation
   * - DR-7
     - With the read winning whenever the output buffer was empty, a run of
       words for one swath alternated read and write at half a word a cycle
       while ``trap_ready`` stayed high, and waiting words had nowhere to go.
     - serious
     - A word for an empty queue bypasses the SRAM into the output buffer.
       Otherwise the write wins, except that the read wins when the output
       buffer is empty and the SRAM holds a word. Waiting words are counted
       in the ``trap_ready`` credit.
     - bench run ``queue``
   * - DR-8
     - Rendering a pixel row at a time put every read-modify-write of a row
       on one SRAM. A fully covered band took 1,170 to 1,320 cycles against
       1,024, and the block gave 12 to 14 spots a cycle.
     - serious
     - The renderer walks word columns down the trapezoid's rows, one word a
       cycle, on changing SRAMs. The specification states the render budget,
       700 words per band at *R* = 4 and 720 at *R* = 2 and 3, and the
       workload stays within it.
     - bench runs ``workload`` (``FIGURE spots_per_cycle`` >= 15.8) and
       ``dense``
   * - DR-9
     - Replacing a four-input AOI by its allowed equivalent costs 25 to 40 ps
       at SS. A path closed with 20 ps of slack fails after the kit update,
       and an SLVT share at 25% leaves no room to upsize.
     - serious
     - The kit derivation and the cell swap run on the first routed trial of
       each level, the setup reserve at SS is set from the loss measured
       there (about 60 ps expected), and the SLVT share stays a few points
       below 25%.
     - trial ECO run record (first full pass)
   * - DR-10
     - A lane holds about 8,800 core flip-flops, or about 11,400 with a
       register inside each multiplier, and eight chains of 1,000 hold 8,000.
     - serious
     - Chain counts come from the first synthesis at one more chain than the
       1,000 limit needs in each domain, with the lane's scan pins reserved
       before its pins are frozen.
     - ``scripts/check_floorplan.py`` (scan targets), and the scan shift
       simulation of every chain
   * - DR-11
     - At about 2.5 W/mm^2 the top's drop with bumps every 50 um is near 2.0%
       while a lane needs about 0.3%, so the top's share of the 3% was too
       small.
     - minor
     - The 3% is shared out 0.5% to a lane and 2.5% to the top.
     - ``signoff`` ir at both levels
   * - DR-12
     - The drive-code budget of 714 - 355 = 359 ps left out the 20 ps
       setup uncertainty.
     - minor
     - The budget is 339 ps from the mean clock arrival to the pin.
     - ``signoff`` timing on the ``dc_*`` outputs
   * - DR-13
     - With x on a 1/16-subpixel grid a shared edge can fall exactly on a
       sample, and two abutting trapezoids then give 72 or 56 where 64 is
       right.
     - minor
     - Inside is half-open in x as in y.
     - bench run ``edges``
   * - DR-14
     - A gated ring node without traffic is never clocked while the
       synchronous reset is active, so its outputs stay unknown.
     - minor
     - The synchronized reset is ORed into every clock gate's enable.
     - four-state reset simulation
   * - DR-15
     - A trapezoid one pixel row high put all its words in one SRAM, two
       port slots each, and rendered at half rate.
     - minor
     - The word-column walk and the buffer mapping spread a row's words over
       all eight SRAMs. The render budget counts one word of a one-row
       trapezoid as one cycle and is set from simulation.
     - bench run ``dense``
   * - DR-16
     - The plan said that fakeram7_128x64 had no model, while the kit ships
       its Liberty view.
     - not a fault
     - The wording now says that the kit has no simulation model of it.
     - none needed
   * - DR-17
     - Half-period budgets at the lane ports close only if the top's clock
       tree matches the lanes' insertion delay.
     - minor
     - The timing plan sets the top's tree to the lanes' insertion delay,
       about 300 ps at SS, as the lanes' timing model gives it.
     - flat timing across both levels (project script)

Second review
-------------

A second review of the plan found five more cases. Each held for the plan and
is fixed in this design.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - In a long burst the queue's single write register overflowed, because
       every cycle in which a read won the port left one more word waiting.
     - serious
     - A write FIFO of 6 words holds the waiting words, and its occupancy is
       part of the ``trap_ready`` credit.
     - bench run ``queue``
   * - SR-2
     - A trapezoid one pixel row high rendered at under half rate, because a
       whole row sat in one SRAM.
     - serious
     - Word *w* of row *r* is stored in SRAM (r + w) mod 8.
     - bench run ``dense``
   * - SR-3
     - A second commit replaced the top's pending table while a band that
       still used the first commit's profile had not yet reached its drive
       map, so the band met the wrong table.
     - serious
     - The top's pending bank takes a commit only after all four drive maps
       have loaded the previous table. Lanes copy after the top, and an idle
       lane, between frames, sends its switch at once as a token.
     - bench run ``commit``
   * - SR-4
     - The commit had no defined path to every node, and a direct one
       overtook writes still on the ring.
     - serious
     - The commit is a broadcast ring word. Each node forwards it only after
       its own copy is acknowledged, and ``ring_in_ready`` returns when it
       comes back.
     - bench run ``commit``
   * - SR-5
     - A commit near the end of a core reset was applied by some nodes and
       lost by others.
     - serious
     - ``ring_in_ready`` is low during a core reset and until every node's
       ring side has cleared. A node whose core is in reset forwards a commit
       without copying, and the minimum core reset, 32 ring cycles, is longer
       than a commit's trip around the ring.
     - bench runs ``reset_core`` and ``reset_both``
