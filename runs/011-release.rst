011: release 1.0, make signoff with the release bars from a clean checkout
===========================================================================

``make signoff SIGNOFF_FLAGS=--release`` was run in a fresh clone of commit
3f57fbd, beside the folder that holds the locked limits, with an empty home
folder. It rebuilt both levels of the frozen design and the ECO from the
sources, drew the pictures, signed off the four configurations with the
release bars, ran the project's own checks and wrote the hand-off views.
It ended with exit status 0 after 47 minutes. Commit 3f57fbd is release
1.0.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict (``--release``)
     - Setup, hold (ns)
     - Other
   * - ``rlu_quad``
     - SIGNOFF PASS, 30 checks
     - +0.651, +0.076
     - lock, die area goal, lookup rate goal, record 15 of 15
   * - ``rlu_top``
     - SIGNOFF PASS, 31 checks
     - +1.143, +0.052
     - lock, goals 3 of 3, record 16 of 16
   * - ``rlu_quad_eco``
     - SIGNOFF PASS, 31 checks
     - +0.648, +0.065
     - frozen 3 of 3, ``eco_changed_cells`` 94 (at most 263), record 17 of
       17
   * - ``rlu_top_eco``
     - SIGNOFF PASS, 32 checks
     - +1.147, +0.052
     - frozen 19 of 19, record 17 of 17

Sign-off's verdict lines::

  SIGNOFF PASS rlu_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS rlu_top: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS rlu_quad_eco: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS rlu_top_eco: 32 passed; not applicable: rebuilt, faults

The project's own checks, each run in the same ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, frozen partition and top, and the ECO partition
     - pass, 3, 15 and 3 chains
   * - Scan shift with a clock gate's test enable tied low
     - fails, as it must
   * - No unknown control output after reset; with a reset removed
     - pass, 430 cycles; fails, as it must
   * - Flat timing, frozen partition, both modes and corners
     - pass, setup +0.876 ns, hold +0.060 ns, skew between levels 0.217 ns
   * - Flat timing, ECO partition in all four places
     - pass, setup +0.858 ns, hold +0.060 ns, skew between levels 0.214 ns
   * - Flat timing with one net's parasitics cut
     - fails, as it must
   * - ECO equivalence to the patched RTL; the frozen netlist against it
     - pass; fails, as it must
   * - ECO cell count; the placed layout against the routed one
     - 94 changed cells; 4,803, fails, as it must
   * - Floorplan and scan checks, both levels; with the link SRAM flipped
     - pass; fails, as it must
   * - Placed and synthesized cells against the plan
     - partition 13,152 and 9,868, top 9,741 and 3,018: pass
   * - Hand-off views, frozen and ECO, with standalone constraints
     - 44 files; each of the eight constraint files gives the same clocks,
       port delays, exceptions and port slacks as the project's
   * - Standalone constraints check on a copy without an output delay and
       on one that sources a script
     - fails, as it must

``make antenna-strict`` ran outside ``make signoff`` on the same top GDS
(SHA-256 0b52e129..., equal to this run's) and found no marker in 31 rules.
The release bars leave out the kit's extra DRC rules for blocks of over
10,000 cells. The runs without them ran them and passed: run 008 and run 009
on the partition, frozen and ECO, and run 010 on this top layout, frozen and
with the ECO.

The top's placed count rose from 9,697 in run 007 to 9,741 with the
corrected partition views, inside the plan's band. ``signoff/pending`` is
empty, so nothing was open.
