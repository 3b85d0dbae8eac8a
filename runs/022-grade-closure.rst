022: the 130 MHz grade closed on the working build
==================================================

The working build of commits ae17d1b to 6bf9194 rebuilt both levels, the
ECO and the metal-only change from the RTL with the grade's constraints
(``make all eco metal``, about one minute on this machine), and every
configuration was signed off with ``signoff run --record``, four at a time
with ``-j 3`` each, partitions before their tops. The project's own checks
ran beside them. This record gives what changed since run 021 and the
figures that decided it. Release 1.3's record, run 023, repeats the
sign-off from a clean checkout.

What changed
------------

ECO reset buffers. The ECO's edit joined each new register's reset to the
nearest leaf of the reset tree with a load to spare, which loaded the small
leaf buffers beside the scanner (design review row M1). It now gives the new
registers buffers of their own, one for each group of at most eight,
hung from the net that drives the nearest leaf buffer::

  reset: eco_reset_buffer_0 drives 5 new registers from net1949, beside load_slew3839
  reset: eco_reset_buffer_1 drives 5 new registers from net1841, beside rebuffer1902
  reset: eco_reset_buffer_2 drives 5 new registers from net1902, beside rebuffer2051
  reset: eco_reset_buffer_3 drives 5 new registers from net1798, beside rebuffer1830

Recovery slack at the slow corner, sign-off's timing facts:

.. list-table::
   :header-rows: 1

   * - Registers
     - Frozen, 117.6 MHz
     - ECO, 117.6 MHz
     - Metal-only, 130 MHz
   * - ``u_aging.slot_queue``, worst
     - +1.272
     - +1.258
     - +0.447
   * - ``u_aging.slot_desc``, worst
     - +1.384
     - +1.350
     - +0.539
   * - ``u_aging.exempt`` (new)
     - \-
     - +1.395
     - +0.584

In release 1.2 the same endpoints lost 0.57 ns to the ECO (+0.948 frozen,
+0.383 ECO). They now lose 0.014 to 0.034 ns, the new buffers' input load
on the tree's nets. The ECO's worst setup path at 117.6 MHz is no longer a
reset path: +0.596 ns against the frozen partition's +0.594 ns.

Lookup request budget. A reading of the grade's change against the
requirements and the specification alone (rows G1 to G5 of *Youngberry-RLU
design review*) showed that the single set of lookup budgets, 6.3 ns
outside for the request and 5.8 ns for ``lkq_ready``, leaves only 0.2 ns on
the loop at 117.6 MHz, because the partition may launch the request 0.81 ns
later there. The request's outside share now follows the period (7.1 ns at
117.6 MHz, 6.3 ns at 130 MHz), in the constraints and in each grade's
sign-off modes. Flat timing now reports the request and grant arrivals at
each partition's pins; at the slow corner, from each partition's mean
clock:

.. list-table::
   :header-rows: 1

   * - Partition
     - Request, latest (ns)
     - Grant at ``lkq_ready``'s loads (ns)
   * - ``u_quad0``
     - 1.002
     - 4.675
   * - ``u_quad1``
     - 0.766
     - 3.331
   * - ``u_quad2``
     - 1.025
     - 3.099
   * - ``u_quad3``
     - 0.903
     - 3.877

Metal-only change. The edit list applied unchanged to the new ECO
partition (``pin_moves 2``, ``nets_changed 1``, ``nets_removed 1``). The
router rerouted one net, the tie net to ``eco_cell_5``, with a 14.4 um jog
on Metal5 where Metal3 was taken. Two attempts to keep it below Metal5
failed: with Metal5 closed to the global route the detailed router took the
same jog, and with the route stage's signal layers ending at Metal4 the
router took every other net's Metal5 wire for a violation, rerouted them
and left the partition at -0.652 ns of setup slack. The new comparison of
the two GDS files (``make metal-masks``)::

  layer 8/0 Metal1.drawing: 2 differing polygons, 0.095 um2, in rlu_quad
  layer 10/0 Metal2.drawing: 4 differing polygons, 3.015 um2, in rlu_quad
  layer 19/0 Via1.drawing: 1 differing polygons, 0.036 um2, in rlu_quad
  layer 29/0 Via2.drawing: 6 differing polygons, 0.217 um2, in rlu_quad
  layer 30/0 Metal3.drawing: 8 differing polygons, 17.599 um2, in rlu_quad
  layer 49/0 Via3.drawing: 6 differing polygons, 0.217 um2, in rlu_quad
  layer 50/0 Metal4.drawing: 5 differing polygons, 19.118 um2, in rlu_quad
  layer 66/0 Via4.drawing: 4 differing polygons, 0.144 um2, in rlu_quad
  layer 67/0 Metal5.drawing: 2 differing polygons, 5.012 um2, in rlu_quad
  masks changed: Metal1, Metal2, Via1, Via2, Metal3, Via3, Metal4, Via4, Metal5

Clock offset as routed. The final stage now reports the read-data
registers' offset against the SRAM's clock pins: 0.273 and 0.272 ns at the
slow corner and 0.098 ns at the fast one, for ports A and B, below the
0.30 ns set point because the delay buffers are added on estimated wires.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup, hold (ns)
     - Power (mW)
   * - ``rlu_quad``
     - SIGNOFF PASS, 29 checks
     - +0.594, +0.068
     - 11.62
   * - ``rlu_quad_eco``
     - SIGNOFF PASS, 30 checks, ``eco_changed_cells`` 100
     - +0.596, +0.068
     - 11.75
   * - ``rlu_quad_metal``
     - SIGNOFF PASS, 30 checks
     - +0.596, +0.068
     - 11.75
   * - ``rlu_quad_130``
     - SIGNOFF PASS, 30 checks
     - +0.185, +0.068
     - 12.99
   * - ``rlu_top``
     - SIGNOFF PASS, 30 checks
     - +1.518, +0.070
     - 71.51
   * - ``rlu_top_eco``
     - SIGNOFF PASS, 31 checks
     - +1.518, +0.070
     - 72.01
   * - ``rlu_top_metal``
     - SIGNOFF PASS, 31 checks
     - +1.518, +0.070
     - 72.01
   * - ``rlu_top_130``
     - SIGNOFF PASS, 31 checks
     - +0.707, +0.070
     - 79.60

Power is on the workload at the typical corner. The record check was not
applicable in these runs, which wrote their figures to
``runs/signoff.csv``. The project's own checks of ``make signoff`` all
passed on this build, and ``make pictures`` redrew the layout pictures. ``rtl_simulation_s`` ran with the other
runs beside it and is given in run 023.

Flat timing of both levels, slow corner for setup, both corners for hold
between registers and macros:

.. list-table::
   :header-rows: 1

   * - Partition
     - 117.6 MHz setup, hold slow, hold fast (ns)
     - 130 MHz setup, hold slow, hold fast (ns)
   * - frozen
     - +0.982, +0.253, +0.061
     - +0.171, +0.253, +0.061
   * - ECO
     - +0.981, +0.252, +0.061
     - +0.170, +0.252, +0.061
   * - metal-only
     - +0.981, +0.252, +0.061
     - +0.170, +0.252, +0.061

The skew between the levels' means is 0.208 ns at the slow corner and
0.093 ns at the fast one, against the 0.3 ns that flat timing allows and
0.037 ns in run 015: the top balances its partition clock pins against the
partition's timing view at the tree stage, and the routed partition's
arrival now differs more from that view.

Release 1.2 rebuilt
-------------------

A fresh clone of commit 564290f with an empty build folder and an empty
home folder (``make all eco metal``) gave the six GDS digests of run 020::

  b3c7b79927d9debd2a8231de751342e6f2dd1ac50edeeb3756d3428333a9d9d5  build/rlu_quad/final/final.gds
  e6411df16df14cbb5a6422bd8d90d7bffa010ae39700b354a03f59d646b0bb94  build/rlu_top/final/final.gds
  1386c46908a85891d73e17f736f299001a9a2ef45e648ed826bf6f3bdde0bf35  build/eco/rlu_quad/final/final.gds
  b4160327a050ea60e6ca6afa6c8cde1e089b3f4358a9a177166d6f1deff038d7  build/eco/rlu_top/final/final.gds
  b4b73213a09fa7b4ec64ee62b5b1f47d7383bb25e5b86349ced7132756c19640  build/metal/rlu_quad/final/final.gds
  a102a8ca04c268b7272d4f1f4abee60b1176f6559af8dfe838f48da8874b46da  build/metal/rlu_top/final/final.gds

The first four equal run 019's.
