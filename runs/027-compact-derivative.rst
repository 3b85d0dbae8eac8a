027: compact derivative, floorplans and clock structure
======================================================

The compact derivative lays out the metal-only revision's function, the RTL
with both patches, in a partition sized at 70% utilization and a top at
least 20% smaller, as two new configurations, ``rlu_quad_compact`` and
``rlu_top_compact``. Both levels are built by the frozen levels' flow from
settings of their own (``flow/rlu_quad_compact``, ``flow/rlu_top_compact``)
into ``build/compact``. Each floorplan was judged at placement and global
route before any detailed route, and each idea below was tried on one
level while the rest stood still. Slacks of the layout stages are read with
the 130 MHz constraints that the flow closes, and the sign-off's at
117.6 MHz.

The scripts that the released levels share with the derivative gained a
level's settings folder (``FLOW_LEVEL``), optional steps after the global
route's repairs, a tree builder's argument list and a kept port buffer,
each off unless a level's settings ask for it. After each of these changes
``make all eco metal`` rebuilt the frozen, ECO and metal-only layouts with
run 026's six GDS digests, so no released configuration moved.

Release 1.4 stays buildable. A fresh clone of commit 4a6d046 with an empty
build folder and an empty home folder ran ``make all eco metal``, and its
six GDS files have run 026's digests (``2f51efde...``, ``47afcd8d...``,
``74d7b0be...``, ``16c9db11...``, ``b33aa61b...`` and ``7420e5f3...``).

Partition
---------

The partition's synthesized netlist holds 263,852 um2 of cells with flops
counted as scan flops, which with the SRAMs' 195,959 um2 gives a core of
152 rows at 70% and a die of 1194.48 x 597.24 um (713,391 um2, goal at most
720,000). The data flow is the frozen partition's, so the floorplan keeps
its arrangement: both SRAMs on the north edge facing south, the timestamp
SRAM above header capture and the link SRAM above the enqueue and dequeue
logic, leaving a 228 um notch for the scanner's strip. The scanner region
keeps its two boxes and is filled to 60%, up from 45%, so that it is not the
emptiest part of a 70% core. The first build was judged at global route:

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement
     - Global route
     - Routed
   * - Utilization, cells and SRAMs over the core
     - 70.7%
     - 73.2%
     - 73.2%
   * - Setup, slow (ns, 130 MHz constraints)
     - \-
     - +0.231
     - +0.311
   * - Hold, fast (ns)
     - \-
     - +0.054
     - +0.046
   * - Congestion
     - \-
     - Metal2 35%, Metal3 35%, Metal4 23%, Metal5 23%; one gcell edge one
       track over its adjusted capacity with free tracks, tightest area 99%
     - 0 DRC violations

The worst paths at global route were the queue status outputs
(``u_status.deq_stat_*`` to their ports, +0.231 ns against the port budget),
not paths across the smaller core, and the picture showed the cells spread
evenly round the SRAMs. With no overflow and the clock met, it went on to
detailed route unchanged.
The scanner's registers stand within 79 um of the timestamp SRAM and the
region's cells within 100 um; the scanner's paths to the link SRAM's port B
are up to 1,001 um long (1,182 um in the frozen partition) with +0.792 ns at
130 MHz (``make placement-facts``, section Compact partition).

Sign-off (``signoff run signoff/rlu_quad_compact.toml --record``)::

  SIGNOFF PASS rlu_quad_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  figures: ... die_area_um2=7.1339e+05 core_area_um2=6.743e+05 cell_area_um2=2.9754e+05
  wire_length_um=8.676e+05 power_mw=9.0945 period_ns=8.503 setup_slack_ns=0.55046 hold_slack_ns=0.070774

Top floorplan
-------------

The column of four partitions with 40 um channels and 17 um margins sets
the height, 2,543 um, and the ratio the width, 2,034.40 um (5,173,479 um2,
goal at most 5,250,000). The spine east of the column is 818 um wide.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
     - Decision
   * - The frozen top's cluster, two rows of three SRAMs with 12 um gaps,
       beside the column
     - The floorplan script stopped: "the lookup cluster reaches 1960.8 um,
       into the read bus corridor at 1882.32 um". Three SRAMs and their
       halos take 758 um, and the corridor 150 um more
     - Not taken. A narrower corridor would leave the 288 bus wires under
       75 um of Metal2 and Metal4
   * - Three rows of two, level-0 copies in the middle row facing banks 0
       and 1 across a 120 um channel, banks 2 and 3 facing an 80 um channel,
       40 um gaps
     - Global route without overflow; tightest area 141% of what detailed
       routing can fill, 0.6% of the die above 100%, at the partitions'
       lookup pins and in the gap between the level-0 copies; routed with no
       violation
     - Taken
   * - The same with 60 um gaps
     - Tightest area 147%, 0.7% of the die above 100%, in the wider gap
     - Not taken
   * - The cluster 30 um further east, to widen the strip beside the column's
       lookup pins
     - Tightest area 138%, 0.4% above 100%, but the farthest partition's
       request path fell from +2.33 to +2.00 ns and ``clk``'s latency rose
       from 2.10 to 2.18 ns
     - Not taken

In the build that was taken, the worst path at global route is the core
reset from ``u_core_reset.stage2`` to ``u_quad0``'s ``rst_n`` pin
(+0.691 ns at 130 MHz), and the next are inside the register block.

Clock structure
---------------

The partitions' clock pins stand 0.12 mm and 0.75 mm north and south of the
middle of the column, so ``clk`` enters on the east edge at mid-height. Each
row below is a whole build of the top from the floorplan, measured on the
routed layout by the clock report and flat timing:

.. list-table::
   :header-rows: 1

   * - Build
     - ``clk`` latency, slow (ns)
     - Levels' skew, slow / fast (ns)
     - Delay cells, pins / ``axi_clk``
     - Decision
   * - ``clk`` at mid-height, tree builder's own trunk, balance on the slow
       corner at the first repair round, before the top's spare islands
       (2.428 ns with them)
     - 2.390
     - 0.080 / 0.040
     - 3 at each / 3
     - Trunk of ``sg13g2_buf_4`` cells at up to 0.43 ns a stage; the
       latency too near 2.45 ns
   * - ``sg13g2_buf_16`` at the root and on the trunk
     - 2.033
     - 0.102 / 0.111
     - 1 at each / 4
     - The routed tree reached the top's registers 0.08 ns after the global
       route's estimate, so the partitions came out early
   * - The same, with 0.06 ns allowed for that growth
     - 2.090
     - 0.056 / 0.072
     - 2, 1, 2, 2 / 4
     - Signed off after the port buffer fix below, but the review (rows K1
       and K2) found the fast corner uncontrolled and ``axi_clk``'s port
       1,265 um from ``clk``'s
   * - ``clk`` on the south edge as in the frozen top, otherwise the same
     - 2.496
     - 0.201 / 0.235
     - 2 at each / 4
     - Not taken: over both aims, and hold -0.036 ns at the fast corner
   * - ``axi_clk`` beside ``clk``, each cell chosen at the worse corner, the
       final balance after the global route's repairs with 0.09 ns allowed
       at both corners
     - 2.098
     - 0.083 / 0.035
     - 2 at each / 2
     - Taken

The frozen top, measured the same way, has 3.566 ns, 0.136 / 0.219 ns, and
3, 3, 6 and 3 delay buffers at the pins with 21 at ``axi_clk``.
``make compact-clocks`` writes both in the generated document Clock
structure as built and fails on the frozen top against the derivative's
aims (``make compact-clocks-fault``).

Faults met
----------

The first sign-off of the top failed one check::

  FAIL  electrical   18 of 19 items passed
        fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[1]

Placement's repair had buffered the 1.3 mm wire from ``scan_in[1]``, the
tree stage's port-buffer step took that buffer for the port's and added none,
and a later repair removed it. The compact top now keeps such a buffer as the
port's (``keep_port_buffers``). The frozen top met the same case with its
buffer kept and passes, so its flow is unchanged.

The new request-path figure of flat timing found no path in shift mode and
stopped those runs in a trial build; it is measured in function mode only.
A trial that took a delay cell out again failed on the don't-touch cell
behind it (ODB-0370); the removal now lifts and restores the flag.

Open and noted
--------------

* The top's routed ``clk`` tree reached its registers 0.07 to 0.11 ns after
  the global route's estimate in three builds. The balance allows 0.09 ns,
  so the levels' skew can move by about 0.02 ns from build to build; it is
  0.083 ns at the slow corner against the 0.10 ns aim.
* Hold at the top's fast corner is the thinnest margin, +0.027 ns in the
  flow's final report at 130 MHz, on scan data paths in the register block.
* The spine holds 176,000 um2 of cells in about 2 mm2. The column and the
  1.25:1 ratio set the top's size, not its logic.
