003: INFLIGHT 12, 2:1 partition die, top timed with the partition view
======================================================================

Both levels were placed again with ``INFLIGHT`` = 12, the partition die set
to exactly 2:1, the top outline derived from the partition column, and the
top timed with a slow-corner view of the placed partition. The top's RTL is
the complete version.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells synthesized
     - Cells placed
     - Die (um)
     - Utilization
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
   * - rlu_quad
     - 9,857
     - 11,905
     - 1360.80 x 680.40
     - 53.5%
     - +0.644
     - 0
     - -0.470
   * - rlu_top
     - 3,028 (3,018 of its own)
     - 7,543
     - 2300.80 x 2876.00
     - 61.4%
     - +1.037
     - 0
     - -0.062

Both levels meet the placement goal (WNS no worse than -0.43 ns). The
partition's worst path is again the reset recovery from ``rst_n``. The top's
worst path runs from ``u_register_block.op_addr[14]`` through the register
read multiplexer to ``response_rdata[7]``::

  u_register_block.op_addr[14]/Q        0.702
  _02167_/X (sg13g2_or3_1)              1.522
  ...
  _03210_/Y (sg13g2_nand3_1)            6.651
  library setup time                   -0.566
  slack (MET)                           1.037

The one-cycle request path, read from the top with the partition's view,
has +2.90 ns from ``u_quad3/lkq_valid`` to ``u_lookup.u_lane1.s1_id[12]``
(arrival 4.868 ns). This is with ideal clocks and placement estimates, so
it is an early figure for design-review row R6, not the flat timing that
signs it off.

Hold is negative with ideal clocks (-0.470 ns in the partition). It is left
to the clock tree and hold repair, where the SRAM hold margins are set.

The top has 3,018 cells of its own against the plan's estimate of 14,000,
and the partition 9,857 against 14,000. The whole design is 42,410 cells
synthesized, about 60% of the planned 70,000. No logic was added to reach a
size.

Lookup rate of the workload at each accepted ``INFLIGHT``
(``make inflight-rates``, simulator, seed 1), and in sign-off's bench check
at ``INFLIGHT`` = 12:

.. list-table::
   :header-rows: 1

   * - INFLIGHT
     - Lookups per cycle
   * - 4
     - 1.884
   * - 8
     - 1.913
   * - 12
     - 1.916 (1.912 in sign-off's bench run, Verilator)

Not checked in this run: clock trees, routing, flat timing with extracted
parasitics, and hold at the fast corner.
