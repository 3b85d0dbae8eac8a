005: both levels routed and signed off, flat timing
===================================================

Both levels were taken from detailed placement to a routed database and a
merged GDS (clock tree, setup and hold repair at the slow and the fast
corner, global route with antenna repair, detailed route, fill), the
partition's views were written for the top, and the whole sign-off was run
on the partition and then on the top, each with ``--record``. Both verdicts
are SIGNOFF PASS. Flat timing of both levels then ran in both modes at the
slow and the fast corner (``make flat-timing``).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - ``rlu_quad``
     - ``rlu_top``
   * - Verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 30 checks
   * - Setup slack, worst mode and corner (ns)
     - +0.582
     - +0.360
   * - Hold slack, worst mode and corner (ns)
     - +0.053
     - +0.049
   * - Clock latency, mean (ns)
     - 1.488
     - 2.657
   * - Clock skew (ns)
     - 0.169
     - 0.349
   * - Clock slew, typical (ps)
     - 71
     - 108
   * - Placed cells, fill aside
     - 13,153
     - 9,733 of its own
   * - Cell area (um2)
     - 292,209
     - 172,600
   * - Utilization
     - 55.4%
     - 61.5%
   * - Wire length (um)
     - 883,945
     - 2,405,431
   * - Routing and DRC markers
     - 0
     - 0
   * - Power, workload (mW)
     - 10.98
     - 68.48, with the partitions' own runs
   * - Static IR drop
     - 0.034% (0.41 mV)
     - 0.121% (1.46 mV), fed at the TopMetal2 strap ends
   * - Lines and branches covered
     - 100% and 99.7%
     - 99.8% and 99.3%
   * - Mutants caught
     - 28 of 30, 20 of 20 control
     - 29 of 30, 18 of 20 control
   * - Lookup rate, workload
     - 1.912
     - 1.912 (goal at least 1.8)

The IR drops of the two levels add to 0.155%, against the 3% of the
requirements, which the plan shares as 1.5% for each level.

Flow figures at each stage of the top (its own extraction, slow corner):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS slow / fast (ns)
     - Overflow
     - DRC
     - Cells
   * - clock tree
     - +1.640
     - +0.111 / +0.004
     - \-
     - \-
     - 8,090
   * - global route, three repair rounds
     - +0.496
     - +0.210 / +0.052
     - 1
     - \-
     - 9,714
   * - detailed route
     - +0.696
     - +0.196 / +0.043
     - \-
     - 0
     - 9,733

The global route leaves one track of overflow in one routing cell, at x
1,375 to 1,382 um and y about 1,404 um, where ``u_quad2``'s lookup pins sit
at 0.84 um pitch and the block's obstruction leaves three tracks. Detailed
routing of that cell is clean. A wider gap between the partition column and
the lookup cluster, or a wider pin pitch there, would remove it. It was left
as it is in this run.

Three settings decided the tree and hold repair. A buffer distance of 800 um
keeps the trees at 7 levels (partition) and 23 levels (top). At 160 to
200 um they grew to 17 and 38 levels, 2.5 and 4.7 ns of insertion delay and
over 1,300 hold buffers. The partition's header ports keep 0.3 ns of extra
hold slack, so that the top does not put its hold delay cells into the
20 um west strip, where global routing had failed at 194% before. The
``axi_clk`` tree is brought to ``clk``'s latency with 12 buffers at its
source, because the two clocks are timed together. Before that, the
difference of 3.7 ns failed setup from ``scan_in[2]`` to the AXI reset
synchronizer.

Flat timing of both levels, with every partition instance's parasitics
(``make flat-timing``):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Mean clock arrival, top / partitions (ns)
     - Skew between levels (ns)
   * - func, slow
     - +0.783
     - +0.255
     - 2.472 / 2.241 to 2.269
     - 0.231
   * - func, fast
     - +3.352
     - +0.066
     - 1.075 / 0.974 to 0.988
     - 0.101
   * - shift, slow
     - +26.096
     - +0.255
     - as func
     - 0.231
   * - shift, fast
     - +28.168
     - +0.066
     - as func
     - 0.101

These are the paths that start at a register or macro of either level. The
request loop from ``u_quad0`` and ``u_quad3`` to the arbiter and back has
+2.21 ns and +2.61 ns at the slow corner. Port paths in the flat session
reach -0.041 ns of hold at the fast corner (``rbus_in[234]`` to
``u_rbus_station1``), because the port budgets count from the mean clock
arrival of all registers in the session, the partitions' included, while
the top's own sign-off counts from the top's registers and passes them.
The flat check therefore leaves port paths to each level's sign-off (review
row F5). The flat session uses the flow's single extraction for both
corners, while sign-off scales the nominal capacitance by 1.12 and 0.88.

Partition sign-off lines (``build/signoff/rlu_quad``)::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 2 s
  PASS  placement    3 of 3 items passed, 8 s
  PASS  structure    7 of 7 items passed, 9 s
  PASS  grid         7 of 7 items passed, 12 s
  PASS  antenna      1 of 1 items passed, 18 s
  PASS  crossings    2 of 2 items passed, 30 s
  PASS  parasitics   3 of 3 items passed, 33 s
  PASS  corners      12 of 12 items passed, 34 s
  PASS  electrical   19 of 19 items passed, 35 s
  PASS  slack        42 of 42 items passed, 36 s
  PASS  equiv        6 of 6 items passed, 42 s
  PASS  design       14 of 14 items passed, 55 s
  PASS  constrained  19 of 19 items passed, 64 s
  PASS  exceptions   3 of 3 items passed, 64 s
  PASS  clocks       10 of 10 items passed, 64 s
  PASS  macros       11 of 11 items passed, 64 s
  PASS  sdc          20 of 20 items passed, 65 s
  PASS  bench        14 of 14 items passed, 81 s
  PASS  rtl          6 of 6 items passed, 98 s
  PASS  routing      6 of 6 items passed, 125 s
  PASS  coverage     3 of 3 items passed, 129 s
  PASS  lvs          11 of 11 items passed, 198 s
  PASS  gatesim      22 of 22 items passed, 227 s
  PASS  power        3 of 3 items passed, 236 s
  PASS  ir           2 of 2 items passed, 260 s
  PASS  mutants      2 of 2 items passed, 319 s
  PASS  drc          3 of 3 items passed, 549 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   goals        no [[goal]] has a bound
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       13 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS rlu_quad: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Top sign-off lines (``build/signoff/rlu_top``)::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 1 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  structure    7 of 7 items passed, 8 s
  PASS  equiv        6 of 6 items passed, 20 s
  PASS  crossings    4 of 4 items passed, 22 s
  PASS  placement    3 of 3 items passed, 35 s
  PASS  parasitics   3 of 3 items passed, 37 s
  PASS  electrical   19 of 19 items passed, 38 s
  PASS  slack        45 of 45 items passed, 39 s
  PASS  corners      12 of 12 items passed, 40 s
  PASS  antenna      1 of 1 items passed, 50 s
  PASS  grid         7 of 7 items passed, 69 s
  PASS  rtl          6 of 6 items passed, 69 s
  PASS  bench        15 of 15 items passed, 78 s
  PASS  clocks       16 of 16 items passed, 123 s
  PASS  exceptions   3 of 3 items passed, 124 s
  PASS  constrained  19 of 19 items passed, 124 s
  PASS  sdc          21 of 21 items passed, 152 s
  PASS  coverage     3 of 3 items passed, 154 s
  PASS  macros       11 of 11 items passed, 156 s
  PASS  routing      6 of 6 items passed, 160 s
  PASS  gatesim      22 of 22 items passed, 162 s
  PASS  power        4 of 4 items passed, 231 s
  PASS  ir           2 of 2 items passed, 314 s
  PASS  mutants      2 of 2 items passed, 361 s
  PASS  lvs          11 of 11 items passed, 403 s
  PASS  drc          3 of 3 items passed, 902 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS rlu_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Not checked by these runs: the density rules of the decks (``note: density
was not checked``), the stricter antenna deck of the kit on the final top
GDS (it found no marker on an earlier build from the same scripts and RTL),
and a rebuild of both levels from a clean checkout followed by sign-off.
