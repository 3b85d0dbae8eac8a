015: revised partition floorplan, both levels and the ECO signed off
====================================================================

This run takes the review of run 014 into the flow and signs off the
revised floorplan in the working build, from commit a689e30: the frozen
partition and top with the release bars, the ECO made on the new frozen
routed partition, both ECO configurations, flat timing, the hand-off views
and the project's own checks. It is the layout that release 1.1 holds.

Changes against run 014
-----------------------

* A later stage puts a cell into the scanner region only when a member
  drives it and it drives only members or the timestamp SRAM, never a port
  buffer, a clock buffer, a don't-touch cell or a gate with a port input.
  The largest legalization move of the tree stage fell from 1,305.8 um to
  14.3 um, and the ``tb_time`` port buffers stay at their pins.
* The region is sized at 45% at the floorplan (573 cells, 13,031 um2, the
  box under the SRAM 56.70 um deep). It reaches 48.1% routed and 54.8% with
  the ECO.
* The scanner's spare island starts at the region's point nearest to the
  scanner's register centroid, which lies over the SRAM.
* Flat timing of the first build of this floorplan failed: the top's tree
  had hung ``u_quad2``'s clock pin on a shorter branch (0.83 ns against
  1.25 ns for the other three), and the skew between the levels was
  0.672 ns against the limit of 0.3::

    FAIL flat timing, func mode, slow corner: setup 0.584 ns, hold 0.268 ns, 0 nets without parasitics, skew between levels 0.6716326709025915 ns

  The top's tree stage now puts delay buffers in front of each partition's
  clock pin while the pin's arrival plus the insertion delay of the
  partition's view is early against the top's registers (one buffer each
  here). Flat timing then measured 0.037 ns.
* The ECO partition's first sign-off failed the clock check::

    fail slew/func/typ_1p20V_25C: 156.05 ps (at most 150), u_aging.inspected_entry[25]$_DFF_PN0_/CLK; 5 of 2811 pins over

  The four new registers behind the inspection's clock gate stood up to
  106 um from the gate, which has no buffer after it. The ECO's edit now
  starts such a register at its gate, and the next sign-off passed.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict (``--release``)
     - Setup, hold (ns)
   * - ``rlu_quad``
     - SIGNOFF PASS, 30 checks
     - +0.582, +0.075
   * - ``rlu_top``
     - 30 of 31 checks, record failed on the new setup slack (+1.747
       against +1.143), then recorded
     - +1.747, +0.048
   * - ``rlu_quad_eco``
     - SIGNOFF PASS, 31 checks, frozen 3 of 3, ``eco_changed_cells`` 94
       (at most 263)
     - +0.383, +0.076
   * - ``rlu_top_eco``
     - 31 of 32 checks, frozen 19 of 19; record failed on the new setup
       slack (+1.595 against +1.147), then recorded
     - +1.595, +0.048

The record checks failed once at each level on the new layout's figures,
as they must, and ``runs/signoff.csv`` now holds this run's figures.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 012
     - Run 015
   * - Partition setup, hold, sign-off (ns)
     - +0.651, +0.076
     - +0.582, +0.075
   * - Top setup, hold, sign-off (ns)
     - +1.143, +0.052
     - +1.747, +0.048
   * - ECO partition setup, hold, sign-off (ns)
     - +0.648, +0.065
     - +0.383, +0.076
   * - Flat timing, setup, hold, skew between levels (ns)
     - +0.876, +0.060, 0.217
     - +0.584, +0.041, 0.037
   * - Flat timing with the ECO partition, setup, hold (ns)
     - +0.858, +0.060
     - +0.582, +0.039
   * - Partition cells placed, spare apart (``make check-cells``)
     - 13,152
     - 13,196 and 145 spare
   * - Top cells placed
     - 9,741
     - 9,974 as first recorded; ``make check-cells`` and sign-off's
       ``placed_cells`` count 9,452 on the same layout in runs 016 and 017
   * - Partition wire length (um)
     - 867,111
     - 926,806
   * - Top wire length (um)
     - 2,334,820
     - 2,323,328
   * - Global-route overflow, partition and top
     - 0, 0
     - 0, 0
   * - Static IR drop, partition and top (worst rail)
     - 0.035%, 0.149%
     - 0.047%, 0.114%
   * - Power on the workload, typical corner, partition and top (mW)
     - 11.07, 68.90
     - 10.97, 68.30
   * - Power with the ECO, partition and top (mW)
     - 11.21, 69.45
     - 11.09, 68.81
   * - Scanner registers' centroid to the timestamp SRAM (um)
     - 557
     - 0 (the centroid of the L-shaped region lies over the SRAM)
   * - Scanner registers to the timestamp SRAM address, median, setup (um, ns)
     - 285, +1.766
     - 78, +2.445
   * - Scanner registers to link SRAM port B, median, setup (um, ns)
     - 291, +1.098
     - 765, +0.814
   * - ECO's added cells, centroid and farthest from the timestamp SRAM (um)
     - 918, not measured
     - 64, 87
   * - ECO's changed instances
     - 94 (92 added, 2 removed)
     - 94 (92 added, 2 removed)

The scanner's paths to the link SRAM are longer and have less slack, as the
specification's Scanner region expects, and the partition's wire length
grew by 7%. In the flow's final report the partition's worst setup paths
start at the link SRAM's read data (+0.584 ns) and at the lookup port
(+0.587 ns), and none of them is the scanner's.

The strict antenna deck found no marker in 31 rules on the new top's GDS
(``make antenna-strict``, 7.6 minutes).
