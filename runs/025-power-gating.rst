025: clock gating of the free-running registers
===============================================

Run 024 found the largest line of the partition's power in the clock pins
of 689 registers that took every clock edge although they load new data
only on an event (3.05 mW of 11.75 mW), with the clock tree above the gates
(2.13 mW) serving them and the link SRAM's read-data delay buffers
(0.31 mW) in front of 64 of them. This run puts clock gates
(``rlu_clock_gate``) in front of those groups, with the event that changed
them as the enable (the specification's Clock gating section lists them),
rebuilds the frozen design, the ECO and the metal-only change, and signs
off all eight configurations on the working build with ``--record``. All
eight gave SIGNOFF PASS, and every check of the project's own passed.

The gain
--------

The first build with the gates, routed and measured with sign-off's power
check alone, gave 8.96 mW for the partition (11.62 mW before) and 24.90 mW
for the top's own cells and SRAMs (25.01 mW). That met both targets, so no
second fix was made. After the review's changes below, sign-off gives:

.. list-table::
   :header-rows: 1

   * - Line (metal-only partition)
     - Run 024 (mW)
     - Run 025 (mW)
   * - Register clock pins, free-running
     - 3.049 (689 registers)
     - 1.256 (297 registers)
   * - Register clock pins, gated
     - 0.344 (2,122)
     - 0.493 (2,517)
   * - Clock tree buffers above the gates
     - 2.127 (152)
     - 1.460 (120)
   * - Clock tree buffers below the gates
     - 0.198 (636)
     - 0.253 (814)
   * - Link SRAM read-data delay buffers
     - 0.307 (54)
     - 0.025 (36), now behind the read-data gates
   * - Clock gates
     - 0.235 (115)
     - 0.308 (147)
   * - Registers' data and output power
     - 1.892
     - 1.907
   * - SRAMs
     - 2.567
     - 2.567
   * - Total
     - 11.751
     - 9.308 (-20.8%)

The top with its four metal-only partitions draws 61.68 mW (72.01 mW in run
023, -14.3%), of which its own cells and SRAMs 24.45 mW. Its own share
fell only 0.6 mW: its read bus stations still draw 10.4 mW, and the gates
there cover the level-0 and level-1 SRAMs' read data. At 130 MHz the
metal-only partition draws 10.29 mW (12.99 mW) and the top 68.18 mW
(79.60 mW). The workload's energy per lookup at the top fell from 0.892 nJ
to 0.764 nJ. The full breakdown is the run 025 power page
(``runs/025-power.rst``, ``make power-breakdown POWER_RUN=025``).

Review and the changes it brought
---------------------------------

A reading of the change against the requirements and the specification
alone (design review rows C1 to C6) found no function fault. It found that
the gates of the partition's request registers and of the captured done
descriptor took their enables straight from ``cfg_req_valid`` and
``deq_done_valid``, against the rule that every partition input meets a
register first, so those 32 registers take every edge again; that the
SRAM wrappers' gates at the top were not open in reset, as the top's rule
asks; and four places where the specification's text disagreed with the
RTL.

Sign-off then found three faults that the first build had not shown:

* ``crossings`` failed at the top: ``rst_n`` reached 375 flops. Synthesis
  had built the reset synchronizer's test bypass as a sum of products with
  a term that joins ``rst_n`` to the synchronizer's output, which case
  analysis on ``test_mode`` does not cut. The bypass is now the kit's
  multiplexer cell, and the project's simulations get a model of it.
* ``electrical`` failed on the ECO partitions: six pins over their slew
  limit, worst 2.684 ns against 2.507 ns. The ECO's patch takes the
  inspection's type bits from gates of the link SRAM's decoders, 760 to
  835 um east of the scanner, and one of them, an ``sg13g2_xnor2_1``,
  drove that wire. The flow's extraction had read 2.39 ns. Buffering those
  nets put repair buffers up to 905 um from the timestamp SRAM, against the
  200 um that the ECO's cells must keep (``make placement-facts``). The ECO's
  route now gives the patch's nets longer than 300 um double spacing, and
  the slew then passes with no buffer.
* ``record`` failed where the power had moved, which ``--record`` renewed.

The ECO changes 103 instances (98 added, 5 removed; at most 263). Its
added cells' centroid is 68 um from the timestamp SRAM and the farthest
88 um. The metal-only change again moves two pins only, with the ECO's new
numbering in ``metal/edit.txt``, and changes the masks Metal1 to Metal5 and
Via1 to Via4.

Skew between the levels
-----------------------

The top now balances ``axi_clk`` and the partitions' clock pins a second
time, in the first round of the global route's repairs, on the global
route's wires. At the tree stage the placement's estimate put the top's
registers 0.58 ns earlier than the routed layout does (2.99 against
3.57 ns). Flat timing gives 0.136 ns between the levels' means at the slow
corner (0.208 ns in run 023) and 0.219 ns at the fast one (0.093 ns),
against its limit of 0.3 ns. The partitions stand early at both corners.
The global route's estimate still put the top's registers 0.10 ns earlier
than the routed layout (3.46 against 3.57 ns), which is the slow corner's
remainder. At the fast corner ``u_quad2``, whose pin has the most delay
buffers (six), is 0.22 ns early and the others 0.04 to 0.06 ns, because
those buffers speed up more from the slow to the fast corner than the top's
tree. So the skew is back below release 1.3's at the slow corner, not near
run 015's 0.037 ns, and higher at the fast one. ``axi_clk``'s registers
stand 0.09 ns before ``clk``'s at the slow corner (0.22 ns in run 023).

Flat timing judges only paths that end at registers or macros, as its
comment said. With the partitions' registers later at the fast corner it
had counted ``rbus_out[35]``'s output hold against a mean clock over both
levels, which no level's budget uses, at -0.073 ns. The top's own sign-off
judges that port, at +0.051 ns and above.

Slack that fell by more than 0.1 ns
-----------------------------------

``rlu_top``'s worst setup path inside the block, from
``u_core_reset.stage2`` to ``u_quad1/rst_n``, has +1.417 ns against
+1.550 ns in run 023 (to ``u_quad0/rst_n``). The top's tree is deeper in
this build (3.57 ns routed latency against 2.45 ns), so the synchronizer
launches later while the partition's registers, balanced to the top's,
take the clock as late. What is lost is the kit multiplexer of the bypass
(0.16 ns) and the reset's repair buffers across the spine. The top's
setup slack overall is +1.417 ns against +1.518 ns. The same path is the
worst of ``rlu_top_130``, at +0.606 ns against +0.725 ns (+0.707 ns
overall in run 023). No other slack fell by more than 0.1 ns. The 130 MHz partition gained 0.14 ns of setup (+0.322 ns,
now on ``rst_n``'s path to the timestamp SRAM's read-data gate, which the
reset holds open; the read into ``b_rdata`` has +0.49 ns),
and flat timing at 130 MHz has +0.477 ns against +0.170 ns.

The top's static drop rose to 0.264% (0.154%) with less power. Its worst
point is a ``sg13g2_buf_16`` of the deeper clock tree at (1387, 1459) um in
the channel between ``u_quad1`` and ``u_quad2``, which the top feeds
through its own rails only; it is within the plan's 1.5%.

Left as it is
-------------

Three mutants that the bench does not catch were drawn in code that this
run changed or that the redraw reached (``doc/verification.rst``): the
link SRAM's read strobe taken on writes too, the injection arm's clear held
at 1, and a purge decision that ignores a head change in its own cycle. The
bars hold (28 of 30 and 16 of 20 at the top). The bench is locked for this
release, so no test was added.
