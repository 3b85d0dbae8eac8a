019: release 1.2, make signoff with the release bars from a clean checkout
===========================================================================

``make signoff SIGNOFF_FLAGS=--release`` was run in a fresh clone of commit
564290f, beside the folder that holds the locked limits, with an empty home
folder and an empty build folder. It rebuilt the frozen design, the ECO and
the metal-only change from the sources, signed off the six configurations
with the release bars, ran the project's own checks and wrote the hand-off
views of the three sets. It ended with exit status 0 after 77 minutes.
Commit 564290f is release 1.2.

Release 1.2 adds the metal-only change (doorbell packets are never aged) on
release 1.1's ECO partition, and the findings of the release 1.1 review
(rows M1 to M4 of *Youngberry-RLU design review*). The frozen design and
the ECO are those of release 1.1: their four GDS files are byte-identical
to run 017's (SHA-256 beginning b3c7b79927d9debd, e6411df16df14cbb,
1386c46908a85891 and b4160327a050ea60). The metal-only partition's GDS
begins b4b73213a09fa7b4 and the top's with it a102a8ca04c268b7, the same
as in the working build.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict (``--release``)
     - Setup, hold (ns)
     - ``rtl_simulation_s`` (s)
   * - ``rlu_quad``
     - SIGNOFF PASS, 30 checks
     - +0.582, +0.075
     - 15.3
   * - ``rlu_top``
     - SIGNOFF PASS, 31 checks
     - +1.747, +0.048
     - 15.2
   * - ``rlu_quad_eco``
     - SIGNOFF PASS, 31 checks, ``eco_changed_cells`` 94 (at most 263)
     - +0.383, +0.076
     - 24.3
   * - ``rlu_top_eco``
     - SIGNOFF PASS, 32 checks
     - +1.595, +0.048
     - 28.0
   * - ``rlu_quad_metal``
     - SIGNOFF PASS, 31 checks, frozen 8 of 8, cells added, removed,
       resized and moved 0, 0, 0, 0
     - +0.384, +0.076
     - 30.3
   * - ``rlu_top_metal``
     - SIGNOFF PASS, 32 checks
     - +1.596, +0.048
     - 35.9

Sign-off's verdict lines::

  SIGNOFF PASS rlu_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS rlu_top: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS rlu_quad_eco: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS rlu_top_eco: 32 passed; not applicable: rebuilt, faults
  SIGNOFF PASS rlu_quad_metal: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS rlu_top_metal: 32 passed; not applicable: rebuilt, faults

The metal-only change
---------------------

The ECO's refusal compares the corrected type with 8 in one NAND4,
``eco_cell_5``, of type bit 3 (``u_aging.inspected_entry[25]``) and the Q_N
outputs of bits 1, 2 and 0 (``eco_net_1``, ``eco_net_2``, ``eco_net_3``).
Its output ``eco_net_4`` meets the uncorrectable flag's complement in
``eco_cell_8``, whose output ``eco_net_7`` is the refusal. Type 10 differs
from 8 only in bit 1, so the edit list (``metal/edit.txt``) moves the
NAND4's B input from ``eco_net_1`` to the scanner island's tie-high net
``spare_scanner_28_net``, and takes the Q_N of
``u_aging.inspected_entry[23]`` off the now empty ``eco_net_1``, which is
removed. The route stage rerouted three nets: the tie net (about 50 um
from the island to the NAND4, on Metal2 to Metal5), the removed net, and
type bit 3's net, whose pin beside the moved one the router cleared of a
Metal2 spacing marker. It used no antenna diode. Sign-off proved the
edited layout against the synthesized RTL with both patches (``equiv`` 6
of 6), and held the base layers, fill included, the pins, the pin order,
the outline and the layers from TopVia1 up against the ECO's final
database::

  PASS  frozen       8 of 8 items passed
  figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=3

The spare cells after the change (``make metal-spares``): one tie-high cell
of the scanner's island used, which still holds its island's two spare
flops' resets, and every spare gate and flop of the five islands left::

  used by the change: spare_scanner_28 (sg13g2_tiehi): L_HI spare_scanner_28_net
  island     cells  gates used  flops used  ties used       left
  dequeue       29          0          0          0         29
  header        29          0          0          0         29
  link          29          0          0          0         29
  queues        29          0          0          0         29
  scanner       29          0          0     0 to 1   29 to 28
  PASS 1 spare cells taken by the change, every used spare off its tie cells and driving a net

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 017, ECO (release 1.1)
     - Run 019, metal-only change (release 1.2)
   * - Partition setup, hold, sign-off (ns)
     - +0.383, +0.076
     - +0.384, +0.076
   * - Top setup, hold, sign-off (ns)
     - +1.595, +0.048
     - +1.596, +0.048
   * - Flat timing with the partition in all four places, setup, hold (ns)
     - +0.582, +0.039
     - +0.582, +0.039
   * - Power on the workload, typical corner, partition and top (mW)
     - 11.09, 68.81
     - 11.09, 68.81
   * - Static IR drop, partition and top (worst rail)
     - 0.054%, 0.114%
     - 0.054%, 0.114%
   * - Instances added, removed, resized, moved against the start
     - 92, 2, 0, 0 (against the frozen partition)
     - 0, 0, 0, 0 (against the ECO partition)
   * - Nets rerouted against the start (sign-off's ``nets_rerouted``)
     - 343
     - 3
   * - Spare cells used, and left
     - none, 145
     - one tie-high cell, 144 (every gate and flop)
   * - Partition wire length (um)
     - 943,650
     - 943,638
   * - Top wire length (um)
     - 2,323,328
     - 2,323,328
   * - Scan chains of the partition (flops)
     - 930, 930, 951
     - 930, 930, 951
   * - Lookup rate, workload; maintenance heads parked; doorbells parked
     - 1.912; 1.910; not run
     - 1.912; 1.909; 1.906

The metal configurations' bench runs the ECO's chain with three doorbell
runs after it, so its ``rtl_simulation_s`` is higher: 30.3 s for the
partition and 35.9 s for the top, against the 40 s bar. The ECO's own
configurations took 24.3 s and 28.0 s in this run, against 22.5 s and
23.6 s in run 017, so this machine ran the bench more slowly than then.
The top's 35.9 s is the closest that any bench has come to the bar.

Worst paths
-----------

``runs/019-worst-paths.rst``, generated by ``flow/scripts/worst_paths.py``
from this run's sign-off folders, gives for every configuration the worst
setup and hold path in each mode at each corner, and the worst path between
registers and macros where the worst starts or ends at a port. Those of the
partitions at the slow corner in mode ``func``:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup, worst
     - Setup, between registers and macros
   * - ``rlu_quad``
     - +0.582, ``u_link_sram.u_macro/A_DOUT[30]`` to
       ``u_link_sram.a_rdata[30]``
     - the same
   * - ``rlu_quad_eco``
     - +0.383, recovery from ``rst_n`` to ``u_aging.slot_desc[0]``
     - +0.580, ``u_link_sram.u_macro/A_DOUT[30]`` to
       ``u_link_sram.a_rdata[30]``
   * - ``rlu_quad_metal``
     - +0.384, recovery from ``rst_n`` to ``u_aging.slot_desc[0]``
     - +0.580, the same path

The ECO's worst path is the reset's recovery at the slot registers, which
the ECO's edit slowed by putting five exempt registers on the
``sg13g2_buf_1`` that drives them (row M1 of the design review). The
metal-only change leaves it as it was.

The kit's extra DRC rules
-------------------------

The release bars leave out the kit's extra DRC rules on a design of over
10,000 cells, so the partitions' release DRC ran 590 of the deck's rules.
The tops have under 10,000 cells of their own and ran all 862, with the
partitions as black boxes. ``make -j6 drc-extra`` then ran sign-off's DRC
with every rule on all six layouts in this build, each in its own folder.
No layout has a marker, so the base layers of release 1.1 have none:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Rules
     - Markers
     - Time (s)
   * - ``rlu_quad``
     - 862
     - 0
     - 754
   * - ``rlu_top``
     - 862
     - 0
     - 1,089
   * - ``rlu_quad_eco``
     - 862
     - 0
     - 777
   * - ``rlu_top_eco``
     - 862
     - 0
     - 1,080
   * - ``rlu_quad_metal``
     - 862
     - 0
     - 760
   * - ``rlu_top_metal``
     - 862
     - 0
     - 1,092

Each run's line::

  PASS  drc          3 of 3 items passed, 754 s

The project's own checks
------------------------

Every own check in ``make signoff`` passed, and each fault demonstration
failed as it must: scan shift on 3, 15 and 3 chains and on the metal-only
partition's 3 chains (930, 930 and 951 flops, as in the ECO), and with a
clock gate's test enable tied low; the unknown-output runs (430 cycles;
42,226 cycles and 1,393,128 samples, none unknown) and their faults; the
bench failing on a partition that loses marker headers, and the doorbell
runs failing on release 1.1's ECO, which purges doorbells; flat timing in
both modes and corners with the frozen, the ECO and the metal-only
partition, and with one net's parasitics cut; the ECO's equivalence, and
its failure on the frozen netlist; the floorplan, scan-region and
spare-island checks, and their failure on a scanner register outside its
region and an open spare input; the spare count of the metal-only change,
and its failure on a spare inverter whose input is off its tie and whose
output is open; placed and synthesized cells against the plan; placement
facts (ECO cells 64 um and 87 um from the timestamp SRAM) and their failure
on a far cell; and the hand-off views of the three sets (66 files) with
standalone constraints, and their failure on a copy without an output delay
and on one that sources a script.

The ECO's own cell count is retired. Its figures repeated sign-off's
``frozen`` figures against a looser base (row M4), and sign-off's
``eco_changed_cells`` goal of at most 263 stands alone.

The continuous integration entry (``.ci/run``, which calls ``make ci``)
passed in another fresh clone of commit 4d219fc, which differs from the
release commit only in documents, with an empty home folder, in about 27
minutes. ``signoff/pending`` is empty.

Release 1.1 from its commit
---------------------------

``make all eco`` in a fresh clone of commit 36a221d, with an empty home
folder and an empty build folder on this machine, rebuilt both levels and
the ECO from the RTL and exited 0. Its four GDS files have run 017's
SHA-256 digests::

  b3c7b79927d9debd2a8231de751342e6f2dd1ac50edeeb3756d3428333a9d9d5  build/rlu_quad/final/final.gds
  e6411df16df14cbb5a6422bd8d90d7bffa010ae39700b354a03f59d646b0bb94  build/rlu_top/final/final.gds
  1386c46908a85891d73e17f736f299001a9a2ef45e648ed826bf6f3bdde0bf35  build/eco/rlu_quad/final/final.gds
  b4160327a050ea60e6ca6afa6c8cde1e089b3f4358a9a177166d6f1deff038d7  build/eco/rlu_top/final/final.gds

Not run or not met
------------------

The density rules were not run, as in every release: the block has no
metal fill. The four-state check runs on the RTL, which has no spare cells.
The new wire of the metal-only change uses Metal5 and Via4 besides the lower
metals, so the change needs the masks from Metal1 to Metal5, not the lower
ones alone. The ECO's worst path (row M1) stays as it was, since only a
base-layer revision can resize its buffer. The top's bench time, 35.9 s
against 40 s, has the least margin of any bench so far.
