Checks of the final layouts
===========================

The floorplan check and the scan shift used to judge the placed databases
alone. The tree stage stitches every chain again and picks each chain's last
flip-flop again, and repair, routing, the top's port ECO and the kit
update's ECO follow, so the chains that leave the block were never shifted
or checked, and the keep-out and layer checks looked for wires in a DEF
that had none. The candidate cee1623 ended a top chain on
``u_reset.column_first[2]`` in this way and passed both checks in CI. From
commit f69b976 on, ``make check-final`` and ``make scan-shift-final`` judge
each level's final database, with ``-kit`` and ``-1500`` for the kit update
and the 1.5 GHz grade, in ``make signoff`` and in CI.

Run
---

Both levels were rebuilt from the release 1.3 sources with 4 threads,
through the kit update's ECO and the grade's flow, and each of the six
final DEFs came out byte for byte release 1.3's (SHA-256 e9dc5d54985a5a5a,
42dd1d4b715ea29a, 882dbc49c9b7c7dd, 558a1bfa6779f17b, d07c9a6fea5b5097 and
a058e763d5efec4e, first 16 digits). The figures below are therefore those
of the released layouts. The checks of commit f69b976 ran on them.

======================  =========  ===========  ===========  ===========  ==========  ==============  =========
Final layout            Chains     Longest      Flip-flops   First        Shift       Keep-out        Layers
                                                             stages
======================  =========  ===========  ===========  ===========  ==========  ==============  =========
lane, installed kit     18         915          14,966       6            pass        (none)          M1-M6
top, installed kit      84 (12)    915 (805)    8,732        23           pass        0 cells, 0      M1-M7
                                                                                      nets
lane, kit update        18         915          14,966       6            pass        (none)          M1-M6
top, kit update         84 (12)    915 (805)    8,732        23           pass        0 cells, 0      M1-M7
                                                                                      nets
lane, 1.5 GHz grade     18         915          14,966       6            pass        (none)          M1-M6
top, 1.5 GHz grade      84 (12)    915 (805)    8,732        23           pass        0 cells, 0      M1-M7
                                                                                      nets
======================  =========  ===========  ===========  ===========  ==========  ==============  =========

Chains at the top count the lanes' chains, with the top's own in
parentheses. A lane has 16 ``clk`` chains (15 of 915 flip-flops, one of
909) and 2 ``ring_clk`` chains of 166. The top has 10 ``clk`` chains (9 of
805, one of 800) and 2 ``ring_clk`` chains of 344 and 343. First stages are
the registers on which no chain may end: the first registers of every
``rast_sync``, and at the top also the reset tree's first registers in
``u_reset``, which take ``rst_n`` or ``ring_rst_n`` directly in
``test_mode``. Layers are those on which signal wires and vias were found,
M1 being pin access. Every check passed in all six layouts. The chains of
each final database equal the tree stage's report in domain, length and
first and last flip-flop, and those after the kit update equal those before
it, so no later stage moved a chain end. 16 of a lane's chains and 74 of
the 84 at the top invert the shifted data, since each flip-flop's output is
QN.

What the old checks would have seen
-----------------------------------

The old floorplan check, given the top's final DEF, reported 13,173
keep-out violations, all false: it took each ``RECT`` patch of a routed
wire for a point near the origin, so the wire ran from its pin to the
die's corner across the keep-out. It also read each via as a point on its
lower layer, so a via to M8 was not seen. Its chain-end rule followed a
flip-flop's D pin through one-input cells only, and ``column_first`` takes
``rst_n`` through the ``test_mode`` mux, so that rule could not have found
cee1623's fault on any layout. The new rule takes the whole input cone of
the D pin.

Faults
------

``make test-final-checks`` plants faults in copies of the final DEFs and of
the lane's final netlist, and passes only if each is caught with the
expected message. CI runs it on the grade's layouts
(``test-final-checks-1500``). From its run on the installed kit's layouts:

.. code-block:: text

   lane chain cut, wire on M7       exit 1  caught
       VIOLATION scan chain 3 does not run from scan_in[3] to scan_out[3] (457 flops traced)
       VIOLATION net _0101_ is routed on M7
   lane DEF with an unread word     exit 1  caught
       cannot check: ValueError: build/checks/faults/lane_unread_word.def: net _0201_: unread word WIGGLE
   lane final DEF with no routing   exit 1  caught
       VIOLATION build/checks/faults/lane_unrouted.def has no routed net
   missing final DEF                exit 1  caught
       missing input build/checks/faults/no_such.def
   top chain end, keep-out, via to M8 exit 1  caught
       VIOLATION scan chain 0 ends on u_reset.column_first[0]$_DFF_P_: it samples the asynchronous input rst_n
       VIOLATION net _0101_ is routed in the keep-out on M3 at (258.120, 7.991) to (258.138, 8.009), 2 shapes
       VIOLATION net _0201_ is routed in the keep-out on M2 at (248.029, 9.900) to (249.129, 10.100), 1 shapes
       VIOLATION net _0301_ is routed on M8
       VIOLATION fault_buffer (BUFx2_ASAP7_75t_L) lies in the keep-out
   lane flop with SE low            exit 1  caught
       scan: chain 5 of 915 flops FAILS: 200 mismatches in 200 shifts, 0 known outputs before its length
   lane netlist chain cut           exit 1  caught
       VIOLATION scan chain 3 does not run from scan_in[3] to scan_out[3] (305 flops traced)
       scan_shift.py: chains [3] could not be traced, so nothing is simulated
   lane chain ends on first stage   exit 1  caught
       VIOLATION scan chain 0 ends on u_ring_node.u_sync_to_core.sync_first[0]$_DFF_P_: it is a synchronizer's first stage (sync_first)
   lane netlist unread line         exit 1  caught
       scan_shift.py: FAIL, build/checks/faults/lane_unread.v: unparsed text '?'
   final_faults.py: 9 of 9 faults caught, logs in build/checks/faults

The chain ended on ``u_reset.column_first[0]`` is cee1623's fault, made by
moving the register to the end of chain 0. In the lane's netlist the chain
ended on a ``sync_first`` register still shifted (916 flip-flops, ``scan:
PASS``), and the chain rule alone failed the run. The wire in the keep-out
runs on M3 through its centre, and the M2 patch is a ``RECT`` drawn from a
point 2 um west of it. The run on the grade's layouts caught the same nine.

Time in CI
----------

The new and changed steps were timed one by one with ``make ci-steps`` on
this machine, under a load of about 12 from other work, after the caches of
earlier runs were removed:

======================  =========  ======================  ==========================
Step                    List       Seconds                 CI run of 86fb6dd
======================  =========  ======================  ==========================
scan-shift              flow       16                      10
scan-shift-final        flow       12                      new
check                   flow       8                       7
check-final             flow       24                      new
check-final-kit         flow       23                      new
scan-shift-final-kit    flow       11                      new
check-final-1500        grade      21                      new
scan-shift-final-1500   grade      11                      new
test-final-checks-1500  grade      86                      new
======================  =========  ======================  ==========================

The flow list, which sets CI's time, gains about 80 s, and the grade's list
about 120 s. On the lists of the CI run of da09a55 (1,519 s, 1,638 s and
1,141 s) that gives about 1,720 s, or 28.7 minutes, with the grade's list
still the shorter at about 1,260 s. The placed scan shift now traces its
chains too, which costs it about 6 s. Each final check reads the top's
250 MB DEF in about 20 s, and the two levels run side by side.

Not run
-------

No whole CI run and no whole sign-off were made. The keep-out check looks at
signal nets; supply wires may cross the keep-out, and only M8 and M9 do.
