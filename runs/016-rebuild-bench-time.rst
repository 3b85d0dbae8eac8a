016: the revised layout rebuilt on another machine, and the bench's run time
===========================================================================

This run rebuilt everything from commit 2443445 (run 015's layouts, with
its documents) in a new working build on another machine, with ``make
signoff SIGNOFF_FLAGS=--release -j2``, and then measured the bench's run
time against one change of its scheduling.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict (``--release``)
     - Setup, hold (ns)
     - ``rtl_simulation_s``
   * - ``rlu_quad``
     - SIGNOFF PASS, 30 checks
     - +0.582, +0.075
     - 14.0
   * - ``rlu_top``
     - SIGNOFF PASS, 31 checks
     - +1.747, +0.048
     - 14.0
   * - ``rlu_quad_eco``
     - SIGNOFF PASS, 31 checks
     - +0.383, +0.076
     - 23.6
   * - ``rlu_top_eco``
     - SIGNOFF PASS, 32 checks
     - +1.595, +0.048
     - 24.0

Make exited 0, so every check of the project's own passed, each fault
demonstration failing as it must. Flat timing gave the figures of run 015
(setup +0.584 ns, hold +0.041 ns, skew between levels 0.037 ns; with the ECO
partition +0.582 ns and +0.039 ns), the ECO's added cells stood 64 um
(centroid) and 87 um (farthest) from the timestamp SRAM, and the record
checks passed against ``runs/signoff.csv``, which holds run 015's figures.
Run 015 recorded no GDS digests; this run's SHA-256 digests begin::

  b3c7b79927d9debd  rlu_quad/final/final.gds
  e6411df16df14cbb  rlu_top/final/final.gds
  1386c46908a85891  eco/rlu_quad/final/final.gds
  b4160327a050ea60  eco/rlu_top/final/final.gds

Bench run time
--------------

The ECO partition's runs took 23.6 s here against 31.3 s in run 015, on the
same bench and RTL, so the figure follows the machine's load. The chain of
maintenance runs took 10.1 s of them. A profile of that chain (``perf``)
spread the time over the design's evaluation, the evaluation of the active
region's triggers and the reference counts of the bound checks' model
handles, with no function above 8% of the samples.

The bench then sampled the outputs in a time step of its own, 10 ps ahead of
each rising edge. Sampling them in the falling edge's step leaves two steps
in each cycle in place of three. Both benches were run by sign-off's bench
check side by side (``signoff run signoff/rlu_quad_eco.toml --only
design,bench``), each with its own output folder:

.. list-table::
   :header-rows: 1

   * - Bench
     - ``rtl_simulation_s`` (s)
     - Maintenance chain, three runs (s)
     - Lookup rates
   * - Sample point ahead of the rising edge
     - 22.7
     - 12.0, 11.0, 10.5
     - 1.912, 1.910
   * - Sample point at the falling edge
     - 19.2
     - 8.8, 11.7, 8.7
     - 1.912, 1.910

The change was kept. Taking each quad's model handle once in each
bound-check function, on top of it, gave 20.1 s, within the spread of the
measurement, and was not kept.

With the change, sign-off's design, bench, coverage, mutants and gatesim
checks (``--only``, each configuration with its own output folder, the
three side by side with ``make sim eco-sim``) passed on ``rlu_quad``,
``rlu_quad_eco`` and ``rlu_top``, with the same surviving mutants as the
full sign-off above (1 and 22 in the partition, 1 and 23 with the ECO, 28,
103 and 109 in the top) and ``rtl_simulation_s`` of 13.3 s, 22.2 s and
13.6 s under that load. ``make sim`` and ``make eco-sim``, every run in the
simulator, four-state, passed. ``rlu_top_eco`` was not run on its own; the
release run signs it off.
