First whole sign-off of the top
===============================

``signoff run signoff/lorcha_rast.toml`` ran whole on the routed top of
commit 12191cb, after the lane had passed its own run on the same layout.
The run was still going when this record was written, so the items below are
the ones it had finished.

.. code-block:: text

   PASS  equiv, rtl, bench, coverage, placement, gatesim, crossings, power, grid, lvs, parasitics
   FAIL  structure   34 unread inputs: trap_data[94] to trap_data[127]
   OPEN  mutants     24 of 30 caught over all modules (85% needed)
   FAIL  electrical  slew/func/SS: 12 pins over; worst u_reset._046_/B1 0.782 ns (at most 0.32)
   FAIL  slack       hold/shift/SS: -0.041859 ns, ring_rst_n to u_reset.u_sync_ring.sync_first$_DFF_P_/D; 6 endpoints

The unread inputs are the trapezoid word's reserved field, which the
specification has the hardware ignore. The configuration now lists them
under ``[[allow]]`` with that reason. The slew misses sit on the reset
synchronizers' test bypass, which the raw reset pins reach from the south
edge with no buffer. The hold misses come from the same pins in the shift
mode, where the resets are timed as ordinary inputs with no minimum delay
and the first synchronizer stage's clock arrives late. Both call for a
buffer tree on the reset inputs and hold repair on them in the flow. They
stand in ``signoff/pending`` with their figures, and the top is not signed
off.
