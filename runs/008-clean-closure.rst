008: make signoff from a clean checkout, the frozen design signed off
======================================================================

``make signoff`` was run in a fresh clone of commit 25f357e, beside the
folder that holds the locked limits, with an empty home folder. It
rebuilt both levels from the RTL to GDS, drew the pictures, signed off the
partition and then the top, and ran the project's own checks. It ended
with exit status 0 after 34 minutes. The GDS of both levels is byte for byte
that of run 007, so the flow repeats from committed files.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Sign-off of ``rlu_quad``
     - SIGNOFF PASS, 30 checks; ``lock`` 2 of 2, ``goals`` 2 of 2 (die
       area, lookup rate), ``record`` 15 of 15 within 2% of run 007
   * - Sign-off of ``rlu_top``
     - SIGNOFF PASS, 31 checks; ``lock`` 2 of 2, ``goals`` 3 of 3,
       ``record`` 16 of 16
   * - Scan shift through every chain
     - pass, 3 chains in the partition and 15 at the top
   * - Scan shift with a clock gate's test enable tied low
     - fails, as it must
   * - No unknown control output after reset
     - pass, 430 cycles
   * - The same with the reset of ``s_axi_bvalid`` removed
     - fails, as it must
   * - Flat timing, both modes, slow and fast corners
     - pass, setup +0.795 ns, hold +0.076 ns, skew between levels 0.166 ns
   * - Flat timing with one net's parasitics cut
     - fails, as it must
   * - Floorplan and scan checks, both levels
     - pass
   * - Floorplan check with the link SRAM flipped
     - fails, as it must
   * - Placed and synthesized cells against the plan
     - partition 13,152 and 9,868, top 9,697 and 3,018: pass

Sign-off's verdict lines::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       15 of 15 items passed, 0 s
  SIGNOFF PASS rlu_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS  lock         2 of 2 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS rlu_top: 31 passed; not applicable: frozen, rebuilt, faults

With this run the frozen design is signed off: SIGNOFF PASS at both levels
and every check of the project's own passing. ``signoff/pending`` is
empty.

The flat timing of this run still read the final parasitics with the
platform's via resistances, a tenth of the technology LEF's; run 009
describes the correction, after which flat timing passes at +0.726 ns of
setup and +0.065 ns of hold. The strict antenna deck and the density rules
are not part of ``make signoff``; run 007 gives their results.
