001: partition size and INFLIGHT
================================

The partition was synthesized at the slow corner at ``INFLIGHT`` = 4, 8 and
12 to set the sizing parameter before the outline is fixed. The counts are
from the synthesis summary, buffers and ties included, with
every register kept by name.

.. list-table::
   :header-rows: 1

   * - INFLIGHT
     - Cells
     - Cell area (um2)
     - Registers
   * - 4
     - 9,087
     - 191,324
     - \-
   * - 8
     - 9,474
     - 203,384
     - 2,603
   * - 12
     - 9,857
     - 215,274
     - 2,791

The plan estimates 14,000 cells for the partition. All three values fall
short of it, and 12 comes nearest, so the RTL sets ``INFLIGHT`` to 12. No
logic was added or removed to reach a size. The shortfall is recorded as it
stands: the partition needs about 70% of the planned cells, and its core is
sized from the synthesized area at 53% utilization, not from the estimate.

Each lookup queue entry holds a header and its result behind two clock
gates, so the four extra entries per step of four cost about 390 cells.
The cell area excludes the two SRAMs (195,959 um2).

Not measured here: the lookup rate at each value, which the workload run
gives (see the throughput record).
