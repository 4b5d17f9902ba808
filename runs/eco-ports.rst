Port hold ECO on the routed top
===============================

Flat timing of both levels on the layouts of commit 7d33360 missed hold by
1.1 ps at FF in both modes, on one trapezoid input into its port register.

.. code-block:: text

   Startpoint: trap_data[36] (input port clocked by clk)
   Endpoint: u_input.port_word[36]$_DFF_P_
                  267.1  267.1   clock network delay (propagated)
                    0.0  267.1 v input external delay
                         334.3   data arrival time
                  320.5  320.5   clock network delay (propagated)
                         335.3   data required time
                          -1.1   slack (VIOLATED)

The port budgets count from the mean clock arrival over the registers that
a timing session sees. The top alone sees only its own registers, since the
lanes' registers sit inside their timing views, and held this path with
+15.5 ps. Flat timing sees the lanes' registers too. They are most of the
block's registers and arrive earlier, so the reference moved 16.6 ps earlier
at FF and every input path lost that much hold.

Fix
---

The top's routed database now passes through an ECO stage
(``flow/eco_ports.tcl``, ``make eco-lorcha_rast``) before its final stage.
The stage finds every register input that an input port reaches with less
than 30 ps of hold at any corner of either mode, and puts a BUFx2 delay
buffer before it. It repeats that up to four times on its own timing, aiming
3 ps above the margin, because the new nets have no wire until they are
routed. Only the new cells move in legalization, and only the nets whose
pins changed are routed again. The stage extracts the result and fails if
any input path still holds less than 30 ps or the router reports a fault.

.. code-block:: text

   port_hold_margin_ps 30
   setup_before_ps 45.8
   hold_before_ps 15.5
   short_port_ends_before 108
   round_1 115
   round_2 73
   buffers_added 188
   nets_rerouted 305
   setup_after_ps 45.8
   hold_after_ps 18.4
   short_port_ends_after 0
   router_violations 0
   wiring_faults 0
   antenna_violations 0

Of the 108 ends, 95 are the data inputs of the trapezoid port registers
(``u_input.port_word`` and ``port_valid``). The others are seven scan inputs
of chain-head flops, the first stages of both reset synchronizers and one
reset register, two ring input registers and one lane's scan input pin.

A run with ``PORT_HOLD_ROUNDS=0`` pads nothing and fails the stage's own
check, as it must::

   Error: eco_ports.tcl, 196 108 input paths hold less than 30 ps after the ECO

Result
------

Figures from the flow's own extraction and from ``make flat`` on the
layouts of commit bccf7ef. The lane is unchanged.

==============================  ==============  ==============
Figure                          Before (route)  After (ECO)
==============================  ==============  ==============
top setup at SS                 +45.8 ps        +45.8 ps
top hold at FF                  +15.5 ps        +18.4 ps
top cells                       42,634          42,822
flat setup at SS, func          +1.6 ps         +1.6 ps
flat hold at FF, func           -1.1 ps         +16.5 ps
flat hold at FF, shift          -1.1 ps         +16.5 ps
flat hold at SS, func           +11.8 ps        +35.4 ps
==============================  ==============  ==============

The rows ``flat.hold_ff_func`` and ``flat.hold_ff_shift`` left
``signoff/pending``. Flat setup is unchanged at +1.6 ps, on the output
``dc_code[29]``, for the same reason in the other direction: the earlier
reference takes that much from every output budget. It passes, and the top
alone holds it with more.
