009: the ECO, maintenance packets are never aged
================================================

This run made the ECO on the frozen routed partition of run 007 and signed
off both of the ECO's configurations in a working build: the partition
from commit 7f8d12a with the bench of commit 25f357e, and the top from
commit 47ccdbf. Flat timing ran with the ECO's partition in all four
places.

The top's layout in this run was run 007's. The via correction below
changed the partition's timing views, which the top's tree and repairs
read, but the layout stages' stamps did not count them, so the working
build kept the top's older layout. A clean build of the same commit makes
another top layout (run 010), and the top's figures below are those of the
older one.

The change
----------

A reading of the ECO against the requirements and the specification
(design review rows E1 to E6) found that the purge term alone would let a
refused head, inspected on every visit, keep the next queues from ever
being inspected. The RTL patch therefore adds an exempt bit per queue
beside the maintenance condition, and the bench found the same fault for
uncorrectable heads in the frozen design (row E7), which the same bit
cures.

The patch generator compared the resynthesized patched netlist (9,950
cells against 9,868) with the frozen routed netlist on 8,192 random
patterns of the registers and ports, and found 38 changed points: 17
registers of the inspection, 17 of the purge slot and the four discard
credit registers. Two nets carried the old decision to all of them, and
moving their loads onto new nets with the new function served every point.
Only the logic of the 20 new registers (``u_aging.exempt[15:0]``,
``u_aging.inspected_entry[25:22]``) was copied in::

  changed_points 38
  rewired _00473_ eco_net_13
  rewired _00476_ eco_net_46
  reused_nets 52
  cells_added 92
  cells_removed 2
  nets_created 98

A first version that copied the changed registers' whole cones added 186
cells and removed 98, over the ECO's limit of 263.

The new cells were placed at the centroid of their nets with every other
cell locked, south of the link SRAM among the aging scanner's registers
(``doc/images/rlu_quad_eco_cells.png``), and the 20 flops were stitched into
the nearest chain. The incremental route rerouted 222 nets with no
violation and no antenna, and no repair was needed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen partition (run 007)
     - ECO partition
   * - Sign-off
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks (``frozen`` added)
   * - Instances added, removed, resized, moved
     - \-
     - 92, 2, 0, 0 (``eco_changed_cells`` 94, at most 263)
   * - Placed cells
     - 13,152
     - 13,242
   * - Setup, hold (ns)
     - +0.651, +0.076
     - +0.648, +0.065
   * - Clock latency, skew (ns)
     - 1.428, 0.135
     - 1.431, 0.173
   * - Scan chains
     - 930, 930, 931
     - 930, 946, 935
   * - Power, IR drop
     - 11.08 mW, 0.035%
     - 11.21 mW, 0.035%
   * - Lookup rate, workload and with parked heads
     - 1.912
     - 1.912 and 1.914

Outline, pins and pin order are those of the frozen database (``frozen``,
3 of 3). Equivalence proves the ECO's layout against the resynthesized
patched netlist (sign-off's ``equiv``) and against the patched RTL
(``rtl``, and ``make eco-equivalence``). The worst hold path of the ECO's
partition moved from ``deq_cmd_queue[2]`` (+0.076 ns) to ``deq_cmd_valid``
(+0.065 ns), both at the dequeue port; the new flops joined leaves of the
clock tree and raised its skew from 0.135 to 0.173 ns.

Failures on the way
-------------------

The first partition run failed ``design``::

  FAIL  design       13 of 14 items passed, 2 s
          fail bench/runs: 14 runs (at most 12)

The three ECO runs made 14 in all. The bench now has a run ``+test=eco``
that runs the three in turn, and the ECO's sign-off takes it in their
place. In turn they pass only with ``maint_traffic`` first; with
``maint_errors`` before it the parked-head workload measured 1.19 lookups
per cycle, which is listed as a weakness of the bench.

A review of the hand-off found that the final extraction took the vias'
resistance from the platform's RC settings, a tenth of the technology
LEF's, so the partition's timing views and the flat timing carried under
a quarter of the nets' resistance. The final stage now takes it from the
LEF. The layouts did not change. The flat timing moved:

.. list-table::
   :header-rows: 1

   * - Flat timing, func mode
     - Setup slow (ns)
     - Hold fast (ns)
     - Skew between levels slow / fast (ns)
   * - Frozen partition, vias at a tenth
     - +0.795
     - +0.076
     - 0.166 / 0.065
   * - Frozen partition, LEF vias
     - +0.726
     - +0.065
     - 0.175 / 0.091
   * - ECO partition, LEF vias
     - +0.721
     - +0.065
     - 0.173 / 0.089

The top with the ECO
--------------------

The top's ECO configuration takes the ECO partition's views (written after
the via correction) and the run of the partition's ECO sign-off, and the
top's own layout, netlist and constraints as they were frozen. Its first
run passed 30 checks and stopped its frozen check::

  ERROR frozen       0 of 1 items passed, 40 s
          error run: frozen.start is the final layout itself

The ECO leaves the top's layout as it is, so its final DEF is the frozen
one. The start is now the top's routed database before fill, which make
eco writes as DEF, and the check keeps the netlist, clock tree, placement,
pins, pin order, outline and the wires of every metal and via layer. Run
again alone, it passed 19 of 19 items. The whole configuration is signed
off in the release run.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Frozen top (run 007)
     - Top with the ECO partition
   * - Setup, hold (ns)
     - +0.580, +0.065
     - +0.605, +0.065
   * - Worst setup path, slow corner
     - ``scan_in[4]`` to ``u_quad0/scan_in[1]``
     - ``u_core_reset.stage2`` to ``u_quad1/rst_n``
   * - Power, with the partitions' own runs (mW)
     - 68.67
     - 69.23
   * - Static IR drop
     - 0.113%
     - 0.114%
   * - Mutants caught, all and control
     - 96.7%, 90%
     - 96.7%, 90%

The top's GDS with the ECO partition passed DRC and LVS, with the partition
as a black box whose own run passed on the same GDS.
