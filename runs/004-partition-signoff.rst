004: partition routed to GDS and signed off
===========================================

The partition was taken from detailed placement through the clock tree,
global and detailed routing with antenna repair, fill and a merged GDS, and
the whole sign-off was run on it (``signoff run signoff/rlu_quad.toml
--record``). The verdict is SIGNOFF PASS, with 28 checks passed and none
open. Hold was repaired at both corners with extra margin on the SRAM pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow's final report
     - Sign-off
   * - Setup WNS, slow corner (ns)
     - +0.573
     - +0.657
   * - Hold WNS, slow corner (ns)
     - +0.255
     - +0.267
   * - Hold WNS, fast corner (ns)
     - +0.063
     - +0.047
   * - Clock latency, slow corner (ns)
     - 1.326 to 1.473
     - mean 1.489
   * - Clock skew (ns)
     - 0.148
     - 0.180
   * - Placed cells, fill aside
     - 13,153
     - 13,148
   * - Cell area (um2)
     - 292,209
     - 292,316
   * - Utilization
     - 55.4%
     - 55.4%
   * - Routing DRC markers
     - 0
     - 0
   * - Power, workload (mW)
     - \-
     - 10.98
   * - Static IR drop
     - \-
     - 0.034% (0.41 mV), limit 1.5%
   * - Lines and branches covered
     - \-
     - 100% and 99.7%
   * - Mutants caught
     - \-
     - 28 of 30, and 20 of 20 in control logic

The flow reads its own extraction with the platform's rules. Sign-off
extracts again with max and min RC (the nominal rules times 1.12 and 0.88),
so its setup slack differs from the flow's by 84 ps here.

Sign-off's check lines (from ``build/signoff/rlu_quad``)::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  size         2 of 2 items passed, 2 s
  PASS  structure    7 of 7 items passed, 8 s
  PASS  placement    3 of 3 items passed, 9 s
  PASS  grid         7 of 7 items passed, 17 s
  PASS  antenna      1 of 1 items passed, 25 s
  PASS  crossings    2 of 2 items passed, 34 s
  PASS  parasitics   3 of 3 items passed, 36 s
  PASS  corners      12 of 12 items passed, 37 s
  PASS  slack        42 of 42 items passed, 38 s
  PASS  electrical   19 of 19 items passed, 38 s
  PASS  equiv        6 of 6 items passed, 44 s
  PASS  design       14 of 14 items passed, 48 s
  PASS  clocks       10 of 10 items passed, 64 s
  PASS  exceptions   3 of 3 items passed, 64 s
  PASS  constrained  19 of 19 items passed, 64 s
  PASS  sdc          20 of 20 items passed, 65 s
  PASS  bench        14 of 14 items passed, 78 s
  PASS  macros       11 of 11 items passed, 78 s
  PASS  coverage     3 of 3 items passed, 83 s
  PASS  rtl          6 of 6 items passed, 98 s
  PASS  routing      6 of 6 items passed, 126 s
  PASS  power        3 of 3 items passed, 220 s
  PASS  lvs          11 of 11 items passed, 226 s
  PASS  gatesim      22 of 22 items passed, 230 s
  PASS  ir           2 of 2 items passed, 242 s
  PASS  mutants      2 of 2 items passed, 315 s
  PASS  drc          3 of 3 items passed, 570 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   goals        no [[goal]] has a bound
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       13 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS rlu_quad: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Two items failed in the run before this one and were fixed:

* ``structure``: 18 unread inputs, ``cfg_req_wdata[31:14]``. The register bus
  carries 32-bit words and the widest partition register field is 14 bits,
  so the bits are listed under ``[[allow]]`` with that reason.
* ``gatesim``, ``power`` and ``ir``: every run failed on the final netlist
  with ``scan_out 2080, expected 0``. The bench required the scan outputs to
  be low, which the RTL does, but in the layout each scan output follows the
  last flop of its chain. The bench now requires only a known value.

Not checked by this run: flat timing with the top, the partition's views
against its layout (``levels`` is judged at the top), and the density rules
(``note: density was not checked``).
