002: first placement of both levels
===================================

The first run of the flow took both levels from synthesis through detailed
placement with ``INFLIGHT`` = 8 and an early snapshot of the top's RTL.
Timing is at the slow corner with 5% OCV and 250 ps of setup uncertainty,
with ideal clocks and wires estimated from placement.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells placed
     - Die (um)
     - Utilization
     - WNS (ns)
     - Hold WNS (ns)
   * - rlu_quad
     - 11,369
     - 1311.84 x 669.06
     - 54.7%
     - +0.749
     - -0.489
   * - rlu_top
     - 4,888
     - 2272.00 x 2840.00
     - 59.4%
     - +1.361
     - -0.059

The worst partition path was the reset recovery from ``rst_n`` to
``u_regs.refused_event`` through about ten buffers, against the 5.0 ns input
budget. The worst clk paths were ``u_lookup.lkq_id[*]`` to their ports at
+0.85 ns. At the top the worst path ran from ``u_register_block.op_addr[1]``
to ``tbl_err_index[6]`` through 13 levels.

Three faults were found in this run and fixed in run 003:

* The partition die was 1311.84 x 669.06 um, a ratio of 1.96, because only
  the core had been made 2:1. The outline is the die, so the die is now set
  to twice its height and the core fitted inside it.
* The partitions were placed on whole rows by rounding the step down, which
  left channels of 41.58 um, over the 40 um limit. The step now rounds the
  channel down (37.80 um), and the floorplan check holds the channel widths
  and outline ratios, which it had not checked.
* The top's placed timing left out every path into and out of the
  partitions, because the partition had no timing view. A slow-corner view
  of the placed partition is now written for the top.

Not checked in this run: hold with a clock tree, routing, and the paths
across the partition boundary.
