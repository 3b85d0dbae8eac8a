Run 029: bench strengthening, first part
========================================

This run records the first part of the bench work for release 1.6 on the
working build. The RTL, constraints and flow did not change, so no layout was
rebuilt. It is not a release run: two of the bench changes are not finished
(see What stays open), and the release run follows once they are.

What changed
------------

* The workload runs (``workload``, ``link_reset``, ``stamp_reset``,
  ``maint_traffic`` and ``doorbell_traffic``) write every route-table entry
  before their first header, 1,280 writes in 40,947 cycles, unless an earlier
  run of the same simulation has already written them all. ``make
  tables-fault`` fails on a copy that loses a level-1 table bit above low
  byte 15, which the old route set passed in all ten runs.
* The metal-only chain ends with ``doorbell_wrap``, which holds doorbell heads
  past 2^15 ticks. ``make doorbell-wrap-fault`` fails on a sweep that skips
  its rewrites after a doorbell inspection, which every earlier run passes.
* The four-state table run adds table parity errors, a route change under
  traffic and purges, each required to happen. ``make
  check-xprop-phases-fault`` shows a discard port made unknown on a table
  error and on a purge report caught by these phases only.
* The new ``survivors`` run, chained after ``core_reset,axi_reset``, catches
  the table-access gap counter's hold value and a purge slot kept through a
  core reset on a hand copy, and the bench checks that it sends no command
  while the core is in reset.
* ``make invariants`` runs every run of the three benches with checkers
  bound to the link SRAM wrapper, the link scheduler and the aging scanner.
  Sign-off's design check refuses the checkers inside its bench::

      fail bench/inside: 3 places where the bench reaches inside the design:
      tb/rlu_tb_invariants.svh:111 bind rlu_sram_2p_512x32, ...

  so they run in the project's own check only. ``make invariants-fault``
  shows each checker failing on a broken copy.
* The AXI master waits at the clock edges while its ready is held high,
  which saved about 0.3 s of the workload run.
* ``flow/scripts/power_breakdown.py`` takes each top's partition power from
  the partition run that the top's sign-off read, by configuration name.
  Given the four configurations of run 028 in one call, it now writes each
  pair's sections exactly as the pair alone does. The script as it stood
  stopped on that call with "the units add up to 60.8242 mW, but
  sign-off's total is 61.6776 mW" at ``rlu_top_metal``. Given a top with a
  partition run that it did not read, it stops and names the one it did.
* ``make ci`` runs sign-off of the sources, the partition flow and the fault
  demonstrations side by side in four jobs. From a clean clone of commit
  8720f81 with an empty build folder and HOME, alone on the machine, it
  passed in 29.9 minutes (1,791 s), against 24.5 to 30 minutes serially in
  release 1.5. Sign-off of the sources, which runs one configuration after
  another, sets the time, so the gain is small. Its ``rtl_simulation_s`` was
  15.9 s and 17.9 s for ``rlu_quad`` and ``rlu_top``, 24.4 s and 24.1 s for
  the ECO's and 27.9 s and 28.6 s for the metal-only configurations.

Results
-------

Sign-off's function checks (``--only design,bench,coverage,mutants``) on the
working build, against run 028:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rlu_top``, run 028
     - ``rlu_top``, this run
     - ``rlu_quad``, run 028
     - ``rlu_quad``, this run
   * - Mutants caught, all modules
     - 28 of 30
     - 28 of 30
     - 28 of 30
     - 28 of 30
   * - Mutants caught, control logic
     - 16 of 20
     - 17 of 20
     - 20 of 20
     - 20 of 20
   * - Lines covered
     - 99.81%
     - 99.81%
     - 100%
     - 100%
   * - Branches covered
     - 99.57%
     - 99.57%
     - 99.69%
     - 99.69%
   * - Lookup rate, workload
     - 1.912
     - 1.913
     - 1.912
     - 1.913
   * - ``rtl_simulation_s``
     - 18.9
     - 15.0
     - 13.4
     - 18.7

The table-access gap counter's survivor at ``rlu_top`` is caught. The
survivors left are those listed in the verification document's Results.
The two configurations ran side by side with other builds, so their
``rtl_simulation_s`` follows the machine's load more than the bench. The
other eight configurations passed ``--only design,bench`` on parts of this
work (``rlu_top_eco`` and ``rlu_top_compact`` after the route tables and
after ``doorbell_wrap``), but no run took all ten on the final sources.

What stays open
---------------

* Link errors under free traffic, and ``link_armed``'s survivor. In sign-off's
  mutated design that bit is cleared on a link use but set again when its
  gated clock runs for a timestamp injection alone, which ``link_traffic``
  passes. A run that catches it does not yet pass its own checks.
* The purge bound that a scanner at half its rate fails, with its derivation
  in the specification and its fault demonstration in continuous
  integration.
* Sign-off's mutant of the purge slot's valid flag without a reset survives
  the survivors run, although a hand copy of the same change fails it.
* The bench time of every configuration under 36 s in a release run, the
  fresh review of the bench changes and the release run itself.
