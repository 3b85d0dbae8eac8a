Runs
====

Each row is one run of the flow. Timing is at the slow corner
(1.08 V, 125 C) with 5% OCV and 250 ps setup uncertainty, with ideal clocks
before the clock tree. Hold is read with ideal clocks too, so it is only an
indication until the tree is built. A dash means that the stage was not
reached. Runs that decided something have a record of their own.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 001
     - rlu_quad
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 215,274
     - ``001-inflight-size.rst``
   * - 002
     - rlu_quad
     - detailed placement
     - +0.749
     - 0
     - -0.489
     - \-
     - \-
     - 260,515
     - ``002-first-placement.rst``
   * - 002
     - rlu_top
     - detailed placement
     - +1.361
     - 0
     - -0.059
     - \-
     - \-
     - 131,562
     - ``002-first-placement.rst``
   * - 003
     - rlu_quad
     - detailed placement
     - +0.644
     - 0
     - -0.470
     - \-
     - \-
     - 275,359
     - ``003-inflight-12-placement.rst``
   * - 003
     - rlu_top
     - detailed placement
     - +1.037
     - 0
     - -0.062
     - \-
     - \-
     - 165,121
     - ``003-inflight-12-placement.rst``
   * - 004
     - rlu_quad
     - sign-off (SIGNOFF PASS)
     - +0.657
     - 0
     - +0.047
     - 0
     - 0
     - 292,316
     - ``004-partition-signoff.rst``
   * - 005
     - rlu_quad
     - sign-off (SIGNOFF PASS)
     - +0.582
     - 0
     - +0.053
     - 0
     - 0
     - 292,209
     - ``005-both-levels-signoff.rst``
   * - 005
     - rlu_top
     - sign-off (SIGNOFF PASS)
     - +0.360
     - 0
     - +0.049
     - 1 (global route)
     - 0
     - 172,600
     - ``005-both-levels-signoff.rst``
   * - 006
     - both
     - make signoff, clean checkout (SIGNOFF PASS at both levels)
     - +0.582 / +0.360
     - 0
     - +0.053 / +0.049
     - 1 (top global route)
     - 0
     - as run 005
     - ``006-clean-signoff.rst``
   * - 007
     - rlu_quad
     - sign-off (SIGNOFF PASS)
     - +0.651
     - 0
     - +0.076
     - 0
     - 0
     - 292,828
     - ``007-closure.rst``
   * - 007
     - rlu_top
     - sign-off (SIGNOFF PASS)
     - +0.580
     - 0
     - +0.065
     - 0
     - 0
     - 171,090
     - ``007-closure.rst``
   * - 008
     - both
     - make signoff, clean checkout (SIGNOFF PASS at both levels, every own
       check passing)
     - +0.651 / +0.580
     - 0
     - +0.076 / +0.065
     - 0
     - 0
     - as run 007
     - ``008-clean-closure.rst``
   * - 009
     - rlu_quad ECO
     - sign-off (SIGNOFF PASS)
     - +0.648
     - 0
     - +0.065
     - 0
     - 0
     - 294,811
     - ``009-eco.rst``
   * - 009
     - rlu_top ECO
     - sign-off, 30 checks passed, frozen check stopped, then passed alone
     - +0.605
     - 0
     - +0.065
     - 0
     - 0
     - 171,085
     - ``009-eco.rst``
   * - 010
     - rlu_top
     - release run stopped at the top's record check; sign-off again after
       the stamp fix (SIGNOFF PASS, and with the ECO)
     - +1.143
     - 0
     - +0.052
     - 0
     - 0
     - 174,410
     - ``010-release-attempt.rst``
   * - 011
     - all four
     - release 1.0: make signoff with the release bars, clean checkout
       (SIGNOFF PASS, frozen and ECO, at both levels; every own check
       passing)
     - +0.651 / +1.143; ECO +0.648 / +1.147
     - 0
     - +0.076 / +0.052; ECO +0.065 / +0.052
     - 0
     - 0
     - 292,828 / 174,410; ECO 294,811 / 174,410
     - ``011-release.rst``
   * - 012
     - all four
     - release 1.0.1: make signoff with the release bars, clean checkout
       (SIGNOFF PASS, frozen and ECO, at both levels; every own check
       passing; layouts byte-identical to run 011's)
     - +0.651 / +1.143; ECO +0.648 / +1.147
     - 0
     - +0.076 / +0.052; ECO +0.065 / +0.052
     - 0
     - 0
     - 292,828 / 174,410; ECO 294,811 / 174,410
     - ``012-release-1.0.1.rst``
   * - 013
     - rlu_quad / rlu_top
     - final, with the ECO: scanner region of one box under the timestamp
       SRAM, spare islands (flow's final reports; sign-off not run)
     - +0.375 / +0.862
     - 0
     - +0.043 / +0.051
     - 0 / 1
     - 0
     - 297,707 / 175,356
     - ``013-scanner-region-first.rst``
   * - 014
     - rlu_quad / rlu_top
     - sign-off with the release bars: scanner region with a strip in the
       notch (FAIL on the record of the old figures, and the top's levels;
       every other check passing); reviewed
     - +0.623 / +1.338
     - 0
     - +0.063 / +0.055
     - 0 / 0
     - 0
     - 299,463 / about 172,090
     - ``014-scanner-region-strip.rst``
   * - 015
     - all four
     - sign-off with the release bars in the working build: revised
       scanner region, top's partition clock pins balanced, ECO registers
       at their clock gate (SIGNOFF PASS for rlu_quad and rlu_quad_eco;
       the tops passing all but the record of the old figures, then
       recorded; flat timing and every own check passing)
     - +0.582 / +1.747; ECO +0.383 / +1.595
     - 0
     - +0.075 / +0.048; ECO +0.076 / +0.048
     - 0 / 0
     - 0
     - 294,296 / 171,729; ECO 296,279 / 171,729
     - ``015-floorplan-revision.rst``

   * - 016
     - all four
     - rebuild of run 015's commit on another machine, make signoff with
       the release bars (SIGNOFF PASS, frozen and ECO, at both levels;
       every own check passing; figures equal to run 015's); the bench's
       run time, and its sample point moved to the falling edge
     - +0.582 / +1.747; ECO +0.383 / +1.595
     - 0
     - +0.075 / +0.048; ECO +0.076 / +0.048
     - 0 / 0
     - 0
     - 294,296 / 171,729; ECO 296,279 / 171,729
     - ``016-rebuild-bench-time.rst``
   * - 017
     - all four
     - release 1.1: make signoff with the release bars, clean checkout of
       commit 36a221d (SIGNOFF PASS, frozen and ECO, at both levels; every
       own check passing; GDS byte-identical to run 016's)
     - +0.582 / +1.747; ECO +0.383 / +1.595
     - 0
     - +0.075 / +0.048; ECO +0.076 / +0.048
     - 0 / 0
     - 0
     - 294,296 / 171,729; ECO 296,279 / 171,729
     - ``017-release-1.1.rst``
   * - 018
     - all six
     - release 1.2 attempt, clean checkout of commit 8a862bf: the four
       configurations of release 1.1 SIGNOFF PASS; ``rlu_quad_metal``
       failed, since no rule made its patched sources and synthesized
       netlist; stopped during ``rlu_top_metal``
     - +0.582 / +1.747; ECO +0.383 / +1.595; metal-only +0.384 / -
     - 0
     - +0.075 / +0.048; ECO +0.076 / +0.048; metal-only +0.076 / -
     - 0 / 0
     - 0
     - 294,296 / 171,729; ECO 296,279 / 171,729
     - ``018-release-attempt.rst``
   * - 019
     - all six
     - release 1.2: make signoff with the release bars, clean checkout of
       commit 564290f (SIGNOFF PASS, frozen, ECO and metal-only, at both
       levels; every own check passing; the kit's extra DRC rules without
       marker on all six layouts)
     - +0.582 / +1.747; ECO +0.383 / +1.595; metal-only +0.384 / +1.596
     - 0
     - +0.075 / +0.048; ECO +0.076 / +0.048; metal-only +0.076 / +0.048
     - 0 / 0
     - 0
     - 294,296 / 171,729; ECO and metal-only 296,279 / 171,729
     - ``019-release-1.2.rst``
   * - 020
     - both
     - release 1.2's layouts timed at 7.692 ns (sign-off timing only, and
       flat timing); release 1.2 rebuilt from commit 564290f
     - -0.427 / -0.229 (min period); flat -0.229
     - 10.07 / -
     - +0.076 / +0.048
     - \-
     - \-
     - \-
     - ``020-grade-measure.rst``
   * - 021
     - both
     - flow at 7.692 ns, link SRAM read-data offset, lookup budgets
       re-derived; flow's final report, not signed off
     - +0.171 / +0.819
     - 0
     - +0.224 / +0.218
     - \-
     - 0
     - \-
     - ``021-grade-flow.rst``
   * - 022
     - both
     - the grade closed on the working build: ECO reset buffers, metal-only
       change rerun, lookup request budget that follows the period; all
       eight configurations signed off (``--record``)
     - +0.594 / +1.518 at 117.6 MHz; +0.185 / +0.707 at 130 MHz
     - 0
     - +0.068 / +0.070
     - \-
     - 0
     - 300,965 / 170,722
     - ``022-grade-closure.rst``
   * - 023
     - both
     - release 1.3: ``make signoff SIGNOFF_FLAGS=--release`` from a clean
       checkout of commit 3138f24, eight configurations SIGNOFF PASS
     - +0.594 / +1.518 at 117.6 MHz; +0.185 / +0.707 at 130 MHz
     - 0
     - +0.068 / +0.070
     - \-
     - 0
     - 300,965 / 170,722
     - ``023-release-1.3.rst``
   * - 024
     - both
     - power breakdown of release 1.3's metal-only layouts (run 023) by
       group, unit, register, clock tree and SRAM
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``024-power-measure.rst``, ``024-power.rst``
   * - 025
     - both
     - clock gating of the free-running registers, review fixes, ECO long
       nets double-spaced, clocks balanced again on the global route; all
       eight configurations signed off (``--record``)
     - +0.564 / +1.417 at 117.6 MHz; +0.322 / +0.606 at 130 MHz
     - 0
     - +0.064 / +0.051
     - 0 / 1
     - 0
     - 299,975 / 175,980
     - ``025-power-gating.rst``, ``025-power.rst``
   * - 026
     - both
     - release 1.4: ``make signoff SIGNOFF_FLAGS=--release`` from a clean
       checkout of commit 4a6d046, eight configurations SIGNOFF PASS
     - +0.564 / +1.417 at 117.6 MHz; +0.322 / +0.606 at 130 MHz
     - 0
     - +0.064 / +0.051
     - 0 / 1
     - 0
     - 299,975 / 175,980
     - ``026-release-1.4.rst``, ``026-worst-paths.rst``
   * - 027
     - both, compact
     - compact derivative: partition at 70% and top of 5.17 mm2 built from
       the metal-only RTL, four floorplans of the top, five clock
       builds; both compact configurations signed off (``--record``)
     - +0.550 / +1.510
     - 0
     - +0.071 / +0.066
     - 1 / 0
     - 0
     - 297,540 / 176,205
     - ``027-compact-derivative.rst``
   * - 028
     - both, compact
     - release 1.5: ``make signoff SIGNOFF_FLAGS=--release`` from a clean
       checkout of commit fb1fec4, ten configurations SIGNOFF PASS
     - +0.550 / +1.510 compact; +0.564 / +1.417 at 117.6 MHz; +0.322 /
       +0.606 at 130 MHz
     - 0
     - +0.071 / +0.066 compact; +0.064 / +0.051
     - 1 / 0 compact; 0 / 1
     - 0
     - 297,540 / 176,205 compact; 299,975 / 175,980
     - ``028-release-1.5.rst``, ``028-worst-paths.rst``, ``028-power.rst``
   * - 029
     - both
     - bench strengthening, first part: full route tables, doorbells past
       2^15 ticks, four-state table errors and purges, survivors run and
       bound invariant checkers; function checks of ``rlu_top`` and
       ``rlu_quad``, no layout rebuilt
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``029-bench-strengthening.rst``
   * - 030
     - both
     - release 1.6: stopped-queue discards and the aligned core reset in the
       RTL, each corner's own parasitics, every configuration laid out
       again and signed off at the release bars
     - \-
     - \-
     - \-
     - \-
     - 0
     - 298,139 / 176,895; 300,383 ECO; 300,009 / 180,899 compact
     - ``030-release-1.6.rst``
