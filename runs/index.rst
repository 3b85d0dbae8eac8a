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
     - :doc:`001-inflight-size`
   * - 002
     - rlu_quad
     - detailed placement
     - +0.749
     - 0
     - -0.489
     - \-
     - \-
     - 260,515
     - :doc:`002-first-placement`
   * - 002
     - rlu_top
     - detailed placement
     - +1.361
     - 0
     - -0.059
     - \-
     - \-
     - 131,562
     - :doc:`002-first-placement`
   * - 003
     - rlu_quad
     - detailed placement
     - +0.644
     - 0
     - -0.470
     - \-
     - \-
     - 275,359
     - :doc:`003-inflight-12-placement`
   * - 003
     - rlu_top
     - detailed placement
     - +1.037
     - 0
     - -0.062
     - \-
     - \-
     - 165,121
     - :doc:`003-inflight-12-placement`
   * - 004
     - rlu_quad
     - sign-off (SIGNOFF PASS)
     - +0.657
     - 0
     - +0.047
     - 0
     - 0
     - 292,316
     - :doc:`004-partition-signoff`
   * - 005
     - rlu_quad
     - sign-off (SIGNOFF PASS)
     - +0.582
     - 0
     - +0.053
     - 0
     - 0
     - 292,209
     - :doc:`005-both-levels-signoff`
   * - 005
     - rlu_top
     - sign-off (SIGNOFF PASS)
     - +0.360
     - 0
     - +0.049
     - 1 (global route)
     - 0
     - 172,600
     - :doc:`005-both-levels-signoff`
