017: release 1.1, make signoff with the release bars from a clean checkout
===========================================================================

``make signoff SIGNOFF_FLAGS=--release`` was run in a fresh clone of commit
36a221d, beside the folder that holds the locked limits, with an empty home
folder. It rebuilt both levels of the frozen design and the ECO from the
sources, signed off the four configurations with the release bars, ran the
project's own checks and wrote the hand-off views. It ended with exit
status 0 after about 44 minutes. Commit 36a221d is release 1.1.

Release 1.1 revises the partition's floorplan (the scanner region beside the
timestamp SRAM and five spare-cell islands), rebuilds and signs off both
levels, and makes the ECO again on the new frozen routed partition. The RTL
and the ECO's RTL patch are those of release 1.0.1. The bench samples the
outputs at the falling edge (run 016). The four GDS files are
byte-identical to those of run 016, which rebuilt the commit before the
bench change. Their SHA-256 digests begin b3c7b79927d9debd (partition),
e6411df16df14cbb (top), 1386c46908a85891 (ECO partition) and
b4160327a050ea60 (top with the ECO partition).

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict (``--release``)
     - Setup, hold (ns)
     - ``rtl_simulation_s`` (s)
   * - ``rlu_quad``
     - SIGNOFF PASS, 30 checks
     - +0.582, +0.075
     - 12.6
   * - ``rlu_top``
     - SIGNOFF PASS, 31 checks
     - +1.747, +0.048
     - 13.2
   * - ``rlu_quad_eco``
     - SIGNOFF PASS, 31 checks, frozen 3 of 3, ``eco_changed_cells`` 94
       (at most 263)
     - +0.383, +0.076
     - 22.5
   * - ``rlu_top_eco``
     - SIGNOFF PASS, 32 checks, frozen 19 of 19
     - +1.595, +0.048
     - 23.6

Sign-off's verdict lines::

  SIGNOFF PASS rlu_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS rlu_top: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS rlu_quad_eco: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS rlu_top_eco: 32 passed; not applicable: rebuilt, faults

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 012 (release 1.0.1)
     - Run 017 (release 1.1)
   * - Partition setup, hold, sign-off (ns)
     - +0.651, +0.076
     - +0.582, +0.075
   * - Top setup, hold, sign-off (ns)
     - +1.143, +0.052
     - +1.747, +0.048
   * - ECO partition setup, hold, sign-off (ns)
     - +0.648, +0.065
     - +0.383, +0.076
   * - ECO top setup, hold, sign-off (ns)
     - +1.147, +0.052
     - +1.595, +0.048
   * - Flat timing, setup, hold, skew between levels (ns)
     - +0.876, +0.060, 0.217
     - +0.584, +0.041, 0.037
   * - Flat timing with the ECO partition, setup, hold (ns)
     - +0.858, +0.060
     - +0.582, +0.039
   * - Partition cells placed, and spare (``make check-cells``)
     - 13,152, none
     - 13,196 and 145 spare
   * - Top cells placed (``make check-cells``)
     - 9,741
     - 9,452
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
   * - ``rtl_simulation_s``, ECO partition and ECO top (s)
     - 37.5, 35.6
     - 22.5, 23.6

The scanner's distances and slacks are those of ``make placement-facts``,
as in run 015, on the same layout. Run 015's record gave 9,974 placed cells
for the top. ``make check-cells`` and sign-off's ``placed_cells`` both
count 9,452 on this layout, in run 016 and here. The wire length, the
slacks and the power equal run 015's, so 9,452 stands, and the README and
the specification now give it and the whole design's 62,236.

The project's own checks
------------------------

Every own check in ``make signoff`` passed, and each fault demonstration
failed as it must: scan shift on 3, 15 and 3 chains, and with a clock
gate's test enable tied low; the unknown-output runs (430 cycles; 42,226
cycles and 1,393,128 samples, none unknown) and their faults; the bench
failing on a partition that loses marker headers; flat timing in both modes
and corners, frozen and ECO, and with one net's parasitics cut; the ECO's
equivalence, and its failure on the frozen netlist; the ECO cell count (94)
and its failure on the placed layout (3,834); the floorplan, scan-region
and spare-island checks, and their failure on a scanner register outside
its region and an open spare input; placed and synthesized cells against
the plan; placement facts (ECO cells 64 um and 87 um from the timestamp
SRAM) and their failure on the placed variant (farthest cell 379 um); and
the hand-off views with standalone constraints, and their failure on a
copy without an output delay and on one that sources a script.

The release bars leave out the kit's extra DRC rules for blocks of over
10,000 cells. They were not run on this layout. After the release run,
``make antenna-strict`` in the same build found no marker in 31 rules on
the top's GDS::

  PASS strict antenna deck on rlu_top: 0 markers in 31 rules

The continuous integration entry (``.ci/run``, which calls ``make ci``)
passed in another fresh clone of commit 36a221d with an empty home folder,
in about 16 minutes. ``signoff/pending`` is empty.

Release 1.0.1 stays buildable from its commit: ``make`` in a fresh clone
of commit 2ddc3be, with an empty home folder on the same machine, exited 0,
and the top's GDS has the SHA-256 digest recorded in run 012 (0b52e129...).
