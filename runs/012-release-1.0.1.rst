012: release 1.0.1, make signoff with the release bars from a clean checkout
=============================================================================

``make signoff SIGNOFF_FLAGS=--release`` was run in a fresh clone of commit
2ddc3be, beside the folder that holds the locked limits, with an empty home
folder. It rebuilt both levels of the frozen design and the ECO from the
sources, signed off the four configurations with the release bars, ran the
project's own checks and wrote the hand-off views. It ended with exit status
0 after 48 minutes. Commit 2ddc3be is release 1.0.1.

Release 1.0.1 changes the testbench, the reference model, the project's own
checks and the documents. The RTL, the constraints and the layout scripts
are those of release 1.0, and the four GDS files are byte-identical to run
011's (SHA-256 of the top's GDS 0b52e129..., of the ECO partition's
202ab394...).

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict (``--release``)
     - Setup, hold (ns)
     - Other
   * - ``rlu_quad``
     - SIGNOFF PASS, 30 checks
     - +0.651, +0.076
     - lock, goals, record 15 of 15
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

Figures that moved
------------------

Every figure of the four reports was compared with run 011's. These moved:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 011
     - Run 012
     - Cause
   * - ``rtl_simulation_s``, partition and top
     - 9.4, 8.6
     - 20.6, 19.5
     - new runs (``link_reset,stamp_reset``, ``link_traffic``) and the
       purge and status monitors in every run
   * - ``rtl_simulation_s``, ECO partition and top
     - 12.0, 12.8
     - 37.5, 35.6
     - the same, and the chain of the six orders of the maintenance runs
       in place of one order
   * - ``bench_lookup_rate_parked``, ECO
     - 1.914
     - 1.910
     - priority-0 traffic now queues behind the parked heads
   * - Bench check time (s), partition, top, ECO partition, ECO top
     - 131, 79, 220, 208
     - 214, 211, 295, 279
     - longer runs
   * - Gate-level simulation time (s), the same order
     - 235, 160, 308, 256
     - 327, 222, 540, 405
     - longer runs
   * - Mutant check time (s), the same order
     - 308, 396, 353, 430
     - 366, 404, 517, 645
     - longer runs

Timing, power (11.07, 68.90, 11.21 and 69.45 mW at the typical corner on
the workload run), coverage, mutants (27 of 30 and 20 of 20 in the
partition, 29 of 30 and 18 of 20 in the top, the same survivors), cell
counts, wire length, IR drop and the lookup rate (1.912) are unchanged.
``runs/signoff.csv`` now holds 1.91 for ``bench_lookup_rate_parked``.

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, frozen partition and top, and the ECO partition
     - pass, 3, 15 and 3 chains
   * - Scan shift with a clock gate's test enable tied low
     - fails, as it must
   * - Unknown outputs: power-up run; table run (every entry written, 400
       headers per quad under traffic)
     - pass, 430 cycles; pass, 42,226 cycles and 1,393,128 samples, none
       unknown
   * - Unknown outputs with a reset removed; table run with one level-1
       entry unwritten
     - fails, as it must; fails, as it must (360,430 unknown samples)
   * - Bench on a partition that loses marker headers (``bench-fault``)
     - ``link_reset`` passes on the RTL and fails on the copy, as it must
   * - Flat timing, frozen partition, both modes and corners
     - pass, setup +0.876 ns, hold +0.060 ns, skew between levels 0.217 ns
   * - Flat timing, ECO partition in all four places
     - pass, setup +0.858 ns, hold +0.060 ns, skew between levels 0.214 ns
   * - Flat timing with one net's parasitics cut
     - fails, as it must
   * - ECO equivalence; the frozen netlist against the patched RTL
     - pass; fails, as it must
   * - ECO cell count; the placed layout against the routed one
     - 94 changed cells; 4,803, fails, as it must
   * - Floorplan and scan checks, both levels; with the link SRAM flipped
     - pass; fails, as it must
   * - Placed and synthesized cells against the plan
     - partition 13,152 and 9,868, top 9,741 and 3,018: pass
   * - Hand-off views, frozen and ECO, with standalone constraints; on a
       copy without an output delay and on one that sources a script
     - pass; fails, as it must

Flat timing now also reports the dequeue and discard port paths of
``u_quad1`` and ``u_quad2`` and hold into every link SRAM's data and
address pins. At the slow corner the port paths have +2.501 ns of setup
(``u_quad2``'s ``deq_stat_nonempty`` to ``deq2_stat_nonempty``), at the
fast corner +0.102 ns of hold (``deq2_done_desc[8]``), and hold into the
link SRAMs is +0.379 ns slow and +0.153 ns fast. These are the cover of
design review rows R6, R9 and R10.

``make ci`` passed in a fresh clone of the same commit with an empty home
folder in 19 minutes. The release bars leave out the kit's extra DRC
rules for blocks of over 10,000 cells, as in run 011; the layouts are
byte-identical to those on which runs 008 to 010 ran them. The strict
antenna deck was not run again, since the top's GDS is unchanged
(``make antenna-strict`` found no marker on it in run 011).
``signoff/pending`` is empty.
