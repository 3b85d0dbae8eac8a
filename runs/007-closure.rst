007: lookup pins, scan outputs and load margin, both levels signed off
=====================================================================

This run closes what run 006 left open. It changed the partition's lookup
pin pitch, the stitch of the scan outputs and the top's load margin, then
ran the whole sign-off of the partition and of the top with ``--record``,
the flat timing and the strict antenna deck. Both verdicts are SIGNOFF
PASS, with the frozen outlines as die-area goals. The layout is that of
commit 5308439, and the flat timing's pin arrivals come from commit
7381724, which changed only the report.

Global-route overflow at the lookup pins
-----------------------------------------

In run 006 the top's global route ended with one track of overflow in the
routing cell at x 1375.2 to 1382.4 um just inside ``u_quad2``'s east edge,
where its 33 lookup pins stood 0.84 um apart on Metal3. The partition's
abstract obstructs every layer over the whole block, so that cell has two to
four free tracks. The congestion report of the first route::

  violation type: Horizontal congestion
    srcs: net:_00002_ net:_00003_ net:_00004_ net:u_lookup.g_return\[1\].return_valid
    comment: capacity:3 usage:4 congestion:1
    bbox = (1375.2000, 1461.6000) - (1382.4000, 1468.8000) on Layer -

The cause is the pin pitch: a routing cell is 7.2 um tall, so it held up to
nine pins at 0.84 um. At 1.68 um the route ended with no overflow, but the
report still listed two cells at ``u_quad2``'s pins one track over (five
pins in a cell, capacity four), and one repair round left two tracks over.
At 2.52 um, every sixth track, a cell holds at most three pins, and the
report is empty. The lookup group now spans 83 um of the partition's east
edge, which has room to spare below the dequeue and discard group.

.. list-table::
   :header-rows: 1

   * - Lookup pin pitch
     - First route, overflow (H / V / total)
     - After each repair round
     - Congested cells reported
     - Final overflow
   * - 0.84 um (run 006)
     - 1 / 0 / 2
     - 3, 2, 1
     - 1
     - 1
   * - 1.68 um
     - 0 / 0 / 0
     - 2, 0, 0
     - 2
     - 0
   * - 2.52 um (run 007)
     - 0 / 0 / 0
     - 0, 0
     - none
     - 0

The partition routes with no overflow at every pitch. The router writes its
congestion report only where it finds congestion and leaves an older one in
place, so the stage now deletes it first.

Two sign-off failures on the way
--------------------------------

The first partition run failed ``structure``::

  FAIL  structure    6 of 7 items passed, 7 s
          fail drivers: 3 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], scan_out[1], scan_out[2]

The RTL ties the scan outputs low, and synthesis drives each through a
buffer from one tie cell. The stitch removed only a tie cell that drove a
scan output directly, and left the three buffers driving nets named after
the ports. It now removes the tie cell and its buffers back to a net with
other loads.

The first top run failed ``electrical``::

  FAIL  electrical   17 of 19 items passed, 27 s
          fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer832/X 302.4 fF (at most 300)

The repairs on routed wires kept 15% of each load limit in hand, and
sign-off's maximum-RC extraction takes the capacitance 12% above the
flow's. The top's repairs on routed wires now keep 25%.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - ``rlu_quad``
     - ``rlu_top``
   * - Verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - Die area goal
     - 925,888 um2, met
     - 6,617,101 um2, met
   * - Setup slack, worst mode and corner (ns)
     - +0.651
     - +0.580
   * - Hold slack, worst mode and corner (ns)
     - +0.076
     - +0.065
   * - Clock latency and skew at the registers (ns)
     - 1.428, 0.135
     - 2.440, 0.523
   * - Placed cells, fill aside
     - 13,152
     - 9,697
   * - Utilization
     - 55.5%
     - 61.4%
   * - Power, workload (mW)
     - 11.08
     - 68.67, with the partitions' own runs
   * - Static IR drop
     - 0.035%
     - 0.113%
   * - Mutants caught, all and control
     - 93.3%, 100%
     - 96.7%, 90%
   * - Lookup rate, workload
     - 1.912
     - 1.912

Worst paths
-----------

Each level's worst setup and hold path in each mode at the slow and the
fast corner, from sign-off's ``timing/MODE/CORNER/sta.tsv``, and the worst
path between two registers or macros where the worst one starts at a port.
The typical corner is timed too and lies between the two.

.. list-table:: ``rlu_quad``
   :header-rows: 1

   * - Mode, corner, check
     - Slack (ns)
     - Start and end
     - What limits it
   * - func, slow, setup
     - +0.651
     - ``lkq_ready`` to ``u_lookup.u_issue_gate`` (clock gate enable)
     - The grant's budget: it arrives 6.3 ns into the cycle, and the
       issue gate's enable must settle before the clock's rising edge.
   * - func, slow, setup, internal
     - +0.949
     - link SRAM ``B_DOUT[23]`` to ``u_link_sram.b_rdata[23]``
     - The SRAM's read access time at the slow corner.
   * - func, fast, setup
     - +1.031
     - ``u_lookup.lkq_id[2]`` to ``lkq_id[2]``
     - The request's output budget of 7.0 ns outside.
   * - func, slow and fast, hold
     - +0.269, +0.076
     - ``deq_cmd_queue[2]`` to ``u_dequeue.command_queue[2]``
     - An input with a minimum delay of 0 against the tree's 0.58 ns at the
       fast corner; the repair keeps 0.05 ns of margin.
   * - func, fast, hold, internal
     - +0.090
     - ``u_free_list.g_cache[1].entry[3]`` to the scan data pin of
       ``u_aging.check3_age[13]``
     - A chain link between two neighbours, held by a delay cell.
   * - shift, slow and fast, setup
     - +28.461, +29.287
     - ``u_lookup.g_entry[1].header[19]`` to ``scan_out[2]``
     - The 40 ns shift period; no path is near it.
   * - shift, slow and fast, hold
     - +0.269, +0.076
     - as in func mode
     -

.. list-table:: ``rlu_top``
   :header-rows: 1

   * - Mode, corner, check
     - Slack (ns)
     - Start and end
     - What limits it
   * - func, slow, setup
     - +0.580
     - ``scan_in[4]`` to ``u_quad0/scan_in[1]``
     - A scan input that passes straight to a partition, timed in func mode
       against the partition's 4.0 ns scan port budget.
   * - func, slow, setup, internal
     - +0.595
     - ``u_core_reset.stage2`` to ``u_quad1/rst_n``
     - The core reset's run from the synchronizer in the spine to the
       partitions, against their 5.0 ns ``rst_n`` budget.
   * - func, fast, setup
     - +2.815
     - ``scan_in[4]`` to ``u_quad0/scan_in[1]``
     - as at the slow corner
   * - func, slow and fast, hold
     - +0.249, +0.065
     - ``s_axi_awaddr[2]`` and ``s_axi_wdata[0]`` to the slave's registers
     - AXI4-Lite inputs with a minimum delay of 0 at registers next to the
       pins; the repair keeps 0.05 ns of margin.
   * - func, fast, hold, internal
     - +0.087
     - ``u_register_block.tb_div[6]`` to the scan data pin of
       ``u_timebase.tick_count[6]``
     - A chain link, held by a delay cell.
   * - shift, slow and fast, setup
     - +14.055, +17.702
     - ``rst_n`` to ``u_quad1/rst_n``
     - The reset bypass of test mode against the 40 ns shift period.
   * - shift, slow and fast, hold
     - +0.249, +0.065
     - as in func mode
     -

.. list-table:: Flat timing, both levels, every partition's parasitics
   :header-rows: 1

   * - Mode, corner
     - Setup (ns)
     - Worst setup path
     - Hold (ns)
     - Worst hold path
   * - func, slow
     - +0.795
     - ``u_quad3/u_lookup.retire_ptr[0]`` to
       ``u_quad3/u_free_list.free_count[9]``
     - +0.256
     - ``u_register_block.tb_div[6]`` to ``u_timebase.tick_count[6]``
   * - func, fast
     - +3.277
     - ``u_rbus_station3.bus_out[272]`` to ``rbus_out[272]``
     - +0.076
     - ``u_lookup.u_lane1.s1_id[14]`` to ``u_lookup.u_lane1.s2_id[14]``
   * - shift, slow
     - +26.368
     - ``u_quad0/u_lookup.g_entry[1].header[19]`` to ``scan_out[5]``
     - +0.256
     - as in func mode
   * - shift, fast
     - +28.324
     - as at the slow corner
     - +0.076
     - as in func mode

The flat run puts the partitions' clock pins at 0.874 to 0.887 ns at the
slow corner, their registers at a mean of 2.110 to 2.141 ns and the top's at
2.276 ns, a skew between the levels of 0.166 ns (0.065 ns at the fast
corner). The flat run's worst setup path lies inside ``u_quad3`` at
+0.795 ns, below the partition's own worst internal path (+0.949 ns, another
path). The flat run has the top's tree ahead of the partition's, and the
derate acts on both, which probably accounts for the difference; it was not
traced further.

What would be tried next for margin: at the partition, the grant from
``lkq_ready`` reaches the issue gate through its port buffer and two gates,
so more margin there needs the grant earlier, a smaller outside budget than
6.3 ns, which the one-cycle request loop sets (design review row R6). At the
top, a buffer tree for the core reset that leaves the spine at mid-height
between ``u_quad1`` and ``u_quad2``, and scan inputs that enter beside each
partition. Hold margins are what the repair keeps, 0.05 ns above the
uncertainty, at every level.

Checks run outside sign-off
---------------------------

``make antenna-strict`` ran the kit's antenna deck, made stricter so that a
diode counts only where a net's own metal reaches it, on the top's GDS of
this run (SHA-256 86d034ff..., the same as run 008's). It took about seven
minutes and found no marker in 31 rules, as it had on the top built before
the load margin changed::

  PASS strict antenna deck on rlu_top: 0 markers in 31 rules

The kit's density rules were run once by hand on the partition's GDS
(``run_drc.py --density_only``, 88 s). They are not run by the project,
because the block carries filler cells only and no metal fill, and they
fail as expected on the global minimum densities of eight layers:

.. list-table::
   :header-rows: 1

   * - Rule
     - Layer
     - Density
     - Minimum
   * - AFil.g
     - Activ
     - 33.3%
     - 35%
   * - M1.j to M5.j
     - Metal1 to Metal5
     - 26.5%, 13.7%, 17.2%, 12.8%, 7.4%
     - 35%
   * - TM1.c, TM2.c
     - TopMetal1, TopMetal2
     - 10.0%, 0%
     - 25%

Chip integration must fill every layer and run the density rules on the
filled chip (see the integration notes).
