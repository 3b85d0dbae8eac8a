021: the layout flow at the 130 MHz grade
=========================================

The flow's function-mode constraints were set to 7.692 ns for both levels,
the link SRAM's read-data registers clocked after its clock pins (the
specification's Budgets, Clock offsets), and the base design rebuilt from
the RTL in three rounds, each with the flow's final report (not sign-off):

.. list-table::
   :header-rows: 1

   * - Round
     - Change
     - Partition setup (ns)
     - Top setup (ns)
     - Worst class left
   * - 1
     - constraints at 7.692 ns, read-data offset (0.344 and 0.329 ns)
     - -0.175
     - +0.831
     - lookup request outputs, 5 ends (7.0 ns outside)
   * - 2
     - request outputs 6.3 ns outside
     - -0.053
     - +0.557
     - ``lkq_ready`` to ``u_lookup.u_request_gate`` gating setup
   * - 3
     - ``lkq_ready`` 5.8 ns outside
     - +0.171
     - +0.819
     - none

Recovery from ``rst_n`` closed in round 1 (+0.269 ns worst), with the reset
tree repaired at the grade. Hold: partition +0.224 ns slow, +0.050 ns fast
in round 1. Flat timing at 7.692 ns with round 1's frozen partition passed:
setup +0.377 ns, hold +0.247 ns slow and +0.049 ns fast, skew between
levels 0.231 ns; the request loop kept 1.550 ns (``u_quad0`` to the level-0
SRAM) and the grant 1.877 ns, from which the lookup budgets were derived.

Not run: sign-off of any configuration on these layouts, the ECO and the
metal-only change on the new frozen database, and flat timing of round 3.
The 130 MHz grade is not signed off.
