026: release 1.4, make signoff with the release bars from a clean checkout
===========================================================================

``make signoff SIGNOFF_FLAGS=--release`` was run in a fresh clone of commit
4a6d046, beside the folder that holds the locked limits, with an empty home
folder and an empty build folder. It rebuilt the frozen design, the ECO and
the metal-only change from the sources, signed off the eight configurations
with the release bars, ran the project's own checks and wrote the hand-off
views of the four sets. It ended with exit status 0 after
92 minutes, with the project's continuous integration (``.ci/run`` in
another clean clone, at a lower priority) running beside it, which passed
in 39 minutes. Commit 4a6d046 is release 1.4.

The six GDS files of the clean build have the working build's SHA-256
digests (run 025), so the layouts are byte for byte those of run 025::

  2f51efde3de6e613722c9765dd6a5ffdb07ac82743c2de667dcff5d11aed3ccb  build/rlu_quad/final/final.gds
  47afcd8d6cc40064963315238dbcdeba23c36ebd422cba85bc0b594320f8197a  build/rlu_top/final/final.gds
  74d7b0bebba5913e9a949772720f689f3e9ecb7571ba399a20a0e0fbcdfabdc8  build/eco/rlu_quad/final/final.gds
  16c9db11b44146429b8d24cbbb0ed03f86031d949346ad112851a2a54467066f  build/eco/rlu_top/final/final.gds
  b33aa61bd58767c377dcf900cb5336f67d254d62084a811e354537df6abc18ff  build/metal/rlu_quad/final/final.gds
  7420e5f3dbaaf737c23b7b749360f3121efdeeec0b19573fd375ad4c2adcb900  build/metal/rlu_top/final/final.gds

``make drc-extra`` on the same layouts found no marker on any of the eight
configurations, and ``make antenna-strict`` found no marker in the 31 rules
of the stricter antenna deck on the top's GDS.

Release 1.3 stays buildable: a fresh clone of commit 3138f24 with an empty
build folder and an empty home folder ran ``make all eco metal``, and its
six GDS files have run 023's digests (``59afe03d...``, ``a14bce46...``,
``337f8bb9...``, ``28677770...``, ``bf969d72...`` and ``be167ec9...``).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict (``--release``)
     - Setup, hold (ns)
     - ``rtl_simulation_s`` (s)
   * - ``rlu_quad``
     - SIGNOFF PASS, 30 checks
     - +0.564, +0.064
     - 13.9
   * - ``rlu_top``
     - SIGNOFF PASS, 31 checks
     - +1.417, +0.051
     - 20.3
   * - ``rlu_quad_eco``
     - SIGNOFF PASS, 31 checks, ``eco_changed_cells`` 103 (at most 263)
     - +0.564, +0.065
     - 24.7
   * - ``rlu_top_eco``
     - SIGNOFF PASS, 32 checks
     - +1.417, +0.051
     - 24.7
   * - ``rlu_quad_metal``
     - SIGNOFF PASS, 31 checks, cells added, removed, resized and moved 0, 0, 0, 0, ``power_mw`` 9.308 (at most 10.58)
     - +0.564, +0.065
     - 31.8
   * - ``rlu_top_metal``
     - SIGNOFF PASS, 32 checks, ``power_mw`` 61.678 (at most 64.8)
     - +1.417, +0.051
     - 33.8
   * - ``rlu_quad_130``
     - SIGNOFF PASS, 31 checks, at 7.692 ns
     - +0.322, +0.065
     - 29.9
   * - ``rlu_top_130``
     - SIGNOFF PASS, 32 checks, at 7.692 ns
     - +0.606, +0.051
     - 33.2

The bench's run time rose in this release, with the continuous integration
running beside it: the metal-only chain took 33.8 s at the top, under the bar of 40 s (23.2 s in run 023, 35.9 s in run 019). No
simulator setting was changed.

Before and after
----------------

Release 1.3's figures are run 023's, from the same checks on its release
run. Power and IR drop are at the typical corner on the workload, slacks at
the slow corner for setup and at both corners for hold.

.. list-table:: At 117.6 MHz
   :header-rows: 1

   * - Figure
     - Release 1.3 (run 023)
     - Release 1.4 (run 026)
   * - Setup, partition / top
     - +0.594 / +1.518 ns
     - +0.564 / +1.417 ns
   * - Setup, ECO and metal-only, partition / top
     - +0.596 / +1.518 ns
     - +0.564 / +1.417 ns
   * - Hold, partition / top
     - +0.068 / +0.070 ns
     - +0.064 / +0.051 ns
   * - Flat timing, setup / hold, metal-only partition
     - +0.981 / +0.061 ns
     - +1.288 / +0.041 ns
   * - Skew between the levels' means, slow / fast
     - 0.208 / 0.093 ns
     - 0.136 / 0.219 ns
   * - Power, metal-only partition
     - 11.751 mW
     - 9.308 mW (-20.8%)
   * - Power, metal-only top with its partitions
     - 72.013 mW
     - 61.678 mW (-14.3%)
   * - Power, frozen partition / top
     - 11.625 / 71.506 mW
     - 9.201 / 61.252 mW
   * - Energy per lookup, top with its partitions
     - 0.892 nJ
     - 0.764 nJ
   * - Static IR drop, worst rail, partition / top
     - 0.040% / 0.155%
     - 0.049% / 0.264%
   * - Placed cells, partition (spares apart) / top
     - 13,651 / 9,563
     - 13,590 / 9,754
   * - Cell area, partition / top
     - 300,965 / 170,722 um2
     - 299,975 / 175,980 um2
   * - Wire length, metal-only partition / top
     - 962,570 / 2,394,695 um
     - 955,576 / 2,327,873 um
   * - ECO changed cells
     - 100
     - 103

.. list-table:: At 130 MHz, metal-only layouts
   :header-rows: 1

   * - Figure
     - Release 1.3 (run 023)
     - Release 1.4 (run 026)
   * - Setup, partition / top
     - +0.185 / +0.707 ns
     - +0.322 / +0.606 ns
   * - Hold, partition / top
     - +0.068 / +0.070 ns
     - +0.065 / +0.051 ns
   * - Flat timing, setup / hold
     - +0.170 / +0.061 ns
     - +0.477 / +0.041 ns
   * - Power, partition / top
     - 12.990 / 79.603 mW
     - 10.289 / 68.178 mW
   * - Static IR drop, partition / top
     - 0.044% / 0.171%
     - 0.054% / 0.292%

.. list-table:: Power by sign-off's groups at 117.6 MHz (mW); the top's groups cover its own cells, its SRAMs and partitions under macro
   :header-rows: 1

   * - Group
     - Partition, run 023
     - Partition, run 026
     - Top, run 023
     - Top, run 026
   * - Clock
     - 2.868
     - 2.046
     - 3.139
     - 3.089
   * - Sequential
     - 5.285
     - 3.656
     - 12.282
     - 12.024
   * - Combinational
     - 1.032
     - 1.038
     - 7.927
     - 7.673
   * - Macro
     - 2.567
     - 2.567
     - 48.665
     - 38.892
   * - Internal
     - 9.609
     - 7.517
     - 15.076
     - 14.930
   * - Switching
     - 2.138
     - 1.787
     - 9.929
     - 9.513
   * - Leakage
     - 0.004
     - 0.004
     - 0.003
     - 0.003

.. list-table:: Power by unit, ``rlu_quad_metal`` (mW)
   :header-rows: 1

   * - Unit
     - Run 023
     - Run 026
   * - Clock tree buffers
     - 2.325
     - 1.713
   * - ``u_link_sram.u_macro``
     - 2.008
     - 2.008
   * - ``u_queue_state``
     - 0.974
     - 0.622
   * - ``u_regs``
     - 0.841
     - 0.231
   * - ``u_lookup``
     - 0.812
     - 0.816
   * - ``u_aging``
     - 0.771
     - 0.756
   * - ``u_dequeue``
     - 0.603
     - 0.492
   * - ``u_free_list``
     - 0.576
     - 0.459
   * - ``u_stamp_sram.u_macro``
     - 0.559
     - 0.559
   * - Repair buffers and gates
     - 0.383
     - 0.386
   * - ``u_link_sram``
     - 0.350
     - 0.134
   * - ``u_link_sched``
     - 0.339
     - 0.343
   * - ``u_header``
     - 0.330
     - 0.328
   * - Clock delay buffers
     - 0.307
     - 0.025
   * - ``u_status``
     - 0.169
     - 0.094
   * - Synthesized logic shared by several units
     - 0.101
     - 0.104
   * - ``u_enqueue``
     - 0.092
     - 0.095
   * - ``u_stamp_sram``
     - 0.070
     - 0.016
   * - Port buffers
     - 0.047
     - 0.043
   * - Synthesized logic that feeds only ports, SRAMs or partitions
     - 0.046
     - 0.039
   * - ``u_discard``
     - 0.043
     - 0.044

.. list-table:: Power by unit, ``rlu_top_metal`` (mW)
   :header-rows: 1

   * - Unit
     - Run 023
     - Run 026
   * - ``u_quad0``
     - 11.751
     - 9.308
   * - ``u_quad1``
     - 11.751
     - 9.308
   * - ``u_quad3``
     - 11.751
     - 9.308
   * - ``u_quad2``
     - 11.751
     - 9.308
   * - Repair buffers and gates
     - 6.830
     - 6.592
   * - ``u_rbus_station2``
     - 3.546
     - 3.500
   * - ``u_rbus_station1``
     - 3.415
     - 3.491
   * - ``u_rbus_station3``
     - 3.365
     - 3.364
   * - Clock tree buffers
     - 2.967
     - 2.830
   * - Port buffers
     - 0.941
     - 0.917
   * - ``u_lookup.u_lane0.u_level0.u_macro``
     - 0.629
     - 0.630
   * - ``u_lookup.u_lane1``
     - 0.629
     - 0.565
   * - ``u_lookup.u_lane1.u_level0.u_macro``
     - 0.614
     - 0.613
   * - ``u_lookup.u_lane0``
     - 0.595
     - 0.583
   * - ``u_register_block``
     - 0.232
     - 0.234
   * - ``u_lookup``, other parts
     - 0.207
     - 0.215
   * - Clock delay buffers
     - 0.124
     - 0.198
   * - ``u_lookup.g_bank[1].u_level1.u_macro``
     - 0.107
     - 0.107
   * - ``u_lookup.g_bank[2].u_level1.u_macro``
     - 0.106
     - 0.106
   * - ``u_lookup.g_bank[0].u_level1.u_macro``
     - 0.102
     - 0.102
   * - ``u_lookup.g_bank[3].u_level1.u_macro``
     - 0.101
     - 0.101
   * - ``u_lookup.g_bank[1]``
     - 0.067
     - 0.019
   * - ``u_lookup.g_bank[2]``
     - 0.067
     - 0.018
   * - ``u_lookup.g_bank[3]``
     - 0.067
     - 0.019
   * - ``u_lookup.g_bank[0]``
     - 0.067
     - 0.016
   * - ``u_timebase``
     - 0.063
     - 0.062
   * - ``u_axi_slave``
     - 0.061
     - 0.061
   * - Synthesized logic shared by several units
     - 0.036
     - 0.037
   * - ``u_lookup.u_arbiter``
     - 0.031
     - 0.031

The full breakdowns are the run 024 and run 025 power pages
(``runs/024-power.rst`` and ``runs/025-power.rst``).

Worst paths
-----------

Every configuration's worst paths, generated by
``flow/scripts/worst_paths.py`` from this run's timing facts, are in
``runs/026-worst-paths.rst``. Two slacks fell by more than 0.1 ns against
run 023, both on the top's reset path from ``u_core_reset.stage2`` to
``u_quad1/rst_n``: +1.417 ns against +1.550 ns at 117.6 MHz and +0.606 ns
against +0.725 ns at 130 MHz. The top's tree is deeper in this release
(3.57 ns routed latency against 2.45 ns), the synchronizer's bypass is
now the kit's multiplexer (0.16 ns), and the reset crosses the spine
through a chain of repair buffers; the partitions' registers, balanced to
the top's, take the clock as late as the synchronizer does.

The fixes
---------

Clock gating (answers run 024's largest partition line, the clock pins of
689 free-running registers, 3.05 mW). Registers that load only on an event
now sit behind ``rlu_clock_gate`` with that event as the enable. The
free-running registers' clock pins fell to 1.26 mW (297 registers), the
clock tree above the gates from 2.13 to 1.46 mW and the link SRAM's
read-data delay buffers, now behind the read-data gates, from 0.31 to
0.03 mW. The partition fell by 2.44 mW and the top by 10.34 mW, of which
9.77 mW in its four partitions.

Review fixes (rows C1 to C6). Port capture registers stay ungated, so that
every partition input meets a register first, and the SRAM wrappers' gates
are open in reset.

Reset bypass as a kit cell. Synthesis had built the synchronizers' test
bypass with a term that joined ``rst_n`` to the synchronizer's output,
which sign-off's ``crossings`` read as a path from ``rst_n`` to 375 flops.

ECO long nets. The ECO's type bits run 760 to 835 um from the link SRAM's
decoders to the scanner and passed the slow corner's slew limit (2.68 ns
against 2.51 ns) at the minimum spacing. They are now routed with double
spacing and need no buffer, so the ECO's cells stay within 88 um of the
timestamp SRAM.

Clock balance on the global route (review finding N2 of release 1.3). The
top balances ``axi_clk`` and the partitions' clock pins again on the global
route's wires. The skew between the levels fell at the slow corner from
0.208 to 0.136 ns and rose at the fast one from 0.093 to 0.219 ns, within
0.3 ns, for the reasons given in run 025.

Release 1.3's review findings N1 (the ``[frozen]`` comments), N3 (the
partition's clock-offset comment) and N4 (no power breakdown, run 024) are
closed.

What was not checked
--------------------

The density rules of the decks are not run, as in earlier releases. Glitch
power is left out, because the workload's activity comes from a simulation
without cell delays. The power of an SRAM comes from its Liberty, whose
per-state energies the calculation weighs with its pins taken as
independent signals (run 024).
