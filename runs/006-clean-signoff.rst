006: make signoff from a clean checkout
=======================================

``make signoff`` was run in a fresh clone of commit 0d7fc3e with an empty
home folder. It rebuilt both levels from the RTL to GDS, drew the
pictures, signed off the partition and then the top, and ran the project's
own checks.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Sign-off of ``rlu_quad``
     - SIGNOFF PASS, 28 checks, ``record`` 15 of 15 figures within 2% of
       run 005
   * - Sign-off of ``rlu_top``
     - SIGNOFF PASS, 30 checks, ``record`` 16 of 16 figures within 2% of
       run 005
   * - Scan shift through every chain
     - pass, 3 chains in the partition and 15 at the top
   * - Scan shift with a clock gate's test enable tied low
     - fails, as it must
   * - No unknown control output after reset
     - pass, 430 cycles
   * - The same with the reset of ``s_axi_bvalid`` removed
     - fails, as it must
   * - Flat timing, both modes, slow and fast corners
     - pass, setup +0.783 ns, hold +0.066 ns, skew between levels 0.231 ns
   * - Flat timing with one net's parasitics cut
     - fails, as it must
   * - Floorplan and scan checks, both levels
     - pass
   * - Floorplan check with the link SRAM flipped
     - fails, as it must
   * - Placed cells against the plan's 14,000
     - partition 13,153 passes; top 9,733 fails (``signoff/pending``)

The run ends with exit status 2, because the placed-cell check fails on the
top. That is the one open item. The rebuilt figures equal run 005's within
the record check's 2%, so the flow repeats from committed files.

Sign-off lines of the run (partition first, then the top). The lock check
had no locked limits beside that checkout to compare, and was not applicable
at both levels::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  size         2 of 2 items passed, 2 s
  PASS  placement    3 of 3 items passed, 7 s
  PASS  structure    7 of 7 items passed, 8 s
  PASS  grid         7 of 7 items passed, 12 s
  PASS  antenna      1 of 1 items passed, 16 s
  PASS  crossings    2 of 2 items passed, 20 s
  PASS  parasitics   3 of 3 items passed, 23 s
  PASS  corners      12 of 12 items passed, 27 s
  PASS  electrical   19 of 19 items passed, 27 s
  PASS  slack        42 of 42 items passed, 28 s
  PASS  equiv        6 of 6 items passed, 30 s
  PASS  design       14 of 14 items passed, 46 s
  PASS  exceptions   3 of 3 items passed, 55 s
  PASS  constrained  19 of 19 items passed, 55 s
  PASS  clocks       10 of 10 items passed, 55 s
  PASS  sdc          20 of 20 items passed, 57 s
  PASS  macros       11 of 11 items passed, 65 s
  PASS  bench        14 of 14 items passed, 83 s
  PASS  rtl          6 of 6 items passed, 96 s
  PASS  routing      6 of 6 items passed, 114 s
  PASS  coverage     3 of 3 items passed, 128 s
  PASS  lvs          11 of 11 items passed, 196 s
  PASS  gatesim      22 of 22 items passed, 203 s
  PASS  power        3 of 3 items passed, 222 s
  PASS  ir           2 of 2 items passed, 240 s
  PASS  mutants      2 of 2 items passed, 287 s
  PASS  drc          3 of 3 items passed, 496 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   goals        no [[goal]] has a bound
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       15 of 15 items passed, 0 s
  SIGNOFF PASS rlu_quad: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  size         2 of 2 items passed, 1 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  structure    7 of 7 items passed, 6 s
  PASS  equiv        6 of 6 items passed, 9 s
  PASS  crossings    4 of 4 items passed, 14 s
  PASS  parasitics   3 of 3 items passed, 26 s
  PASS  placement    3 of 3 items passed, 27 s
  PASS  slack        45 of 45 items passed, 27 s
  PASS  electrical   19 of 19 items passed, 28 s
  PASS  corners      12 of 12 items passed, 28 s
  PASS  antenna      1 of 1 items passed, 41 s
  PASS  rtl          6 of 6 items passed, 51 s
  PASS  grid         7 of 7 items passed, 59 s
  PASS  bench        15 of 15 items passed, 62 s
  PASS  coverage     3 of 3 items passed, 84 s
  PASS  clocks       16 of 16 items passed, 101 s
  PASS  macros       11 of 11 items passed, 101 s
  PASS  exceptions   3 of 3 items passed, 102 s
  PASS  constrained  19 of 19 items passed, 102 s
  PASS  sdc          21 of 21 items passed, 106 s
  PASS  gatesim      22 of 22 items passed, 129 s
  PASS  routing      6 of 6 items passed, 146 s
  PASS  power        4 of 4 items passed, 147 s
  PASS  ir           2 of 2 items passed, 266 s
  PASS  mutants      2 of 2 items passed, 338 s
  PASS  lvs          11 of 11 items passed, 366 s
  PASS  drc          3 of 3 items passed, 835 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS rlu_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
  PASS 3 chains traced, 2791 flops
  PASS 15 chains traced, 12655 flops
  PASS 3 chains traced, 2791 flops
  ERROR: checks/scan_shift_tb.sv:96: chain 1: 585 of 995 bits differ at scan_out[1], first before shift 0 (x, expected 0); the marker came out after 930 shifts, the netlist has 930 flops
  ERROR: checks/xprop_tb.sv:112: cycle 11: s_axi_bvalid is x after reset
  ERROR: checks/xprop_tb.sv:112: cycle 12: s_axi_bvalid is x after reset
  ERROR: checks/xprop_tb.sv:112: cycle 13: s_axi_awready is x after reset
  ERROR: checks/xprop_tb.sv:112: cycle 13: s_axi_wready is x after reset
  ERROR: checks/xprop_tb.sv:112: cycle 13: s_axi_bvalid is x after reset
  PASS flat timing, func mode, fast corner: setup 3.352 ns, hold 0.066 ns, skew between levels 0.10145379993850767 ns
