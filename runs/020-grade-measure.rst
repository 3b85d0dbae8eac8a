020: release 1.2's layouts timed at the 130 MHz grade
=====================================================

Release 1.2's routed layouts (commit 564290f, the build of run 019) were
timed at 7.692 ns before any change: ``signoff run --only timing`` with the
grade's limits at both levels (``rlu_quad_130`` and ``rlu_top_130``, on the
metal-only layouts), and the flat timing of both levels at 7.692 ns with the
frozen, ECO and metal-only partitions. That build folder stood on the
machine before this one and was not kept; the figures below are as read
from its reports at the time. Slow corner unless named.

.. list-table::
   :header-rows: 1

   * - Class
     - Worst slack (ns)
     - Failing endpoints
     - Cause
     - Fix chosen
   * - Recovery from ``rst_n`` (``u_aging.slot_desc[0]`` worst; also
       ``u_queue_state``, ``u_stamp_sram.rdata``, ``u_dequeue``)
     - -0.427
     - 53 of 2811
     - the reset input's 5.0 ns budget leaves about 2 ns for the reset
       tree, which the flow had built for 8.503 ns; the ECO's exempt
       registers hang on one small buffer (design review row M1)
     - flow constraints at the grade, so that repair builds the reset tree
       for 7.692 ns; the ECO script gives the exempt registers a buffer of
       their own
   * - Link SRAM port A read (``u_link_sram.a_rdata[30]``)
     - -0.231
     - 6 of 5835 (with the gating ends below)
     - the macro's access time (6.913 ns with its load buffer) and the
       register's setup (0.407 ns); the register was clocked 0.19 ns before
       the SRAM's ``A_CLK``
     - useful skew: read-data registers clocked after the SRAM's clock pins
   * - ``lkq_ready`` to the lookup clock gates (``u_issue_gate``,
       ``u_request_gate``)
     - -0.226
     - 4
     - 6.3 ns outside leaves 1.14 ns, and the gates are clocked about
       0.65 ns before the mean arrival
     - re-derive the budget from flat timing
   * - Lookup request outputs (``lkq_valid``, ``lkq_id``, ``lkq_tag``)
     - -0.094
     - 17 of 129
     - 7.0 ns outside leaves 0.44 ns, less than clock-to-output and the
       port buffer
     - re-derive the budget from flat timing
   * - Top: partition clock pin minimum period (``u_quad0/clk``)
     - -0.229
     - 1
     - the partition view's own limit, from the port A read above
     - follows the partition
   * - Flat timing, function mode (frozen, ECO, metal-only partitions)
     - -0.227, -0.229, -0.229
     - link SRAM port A read in all four quads
     - as the port A read
     - as the port A read

Near misses: link SRAM port B write data (-0.095 ns, the scanner's path to
``B_DIN``), ``u_free_list.cache_count`` (-0.044 ns). Hold passed (+0.076 ns
at the partition; flat 0.192 to 0.198 ns slow, 0.039 to 0.041 ns fast), as
did the clock, constraint and electrical checks. The top's own setup had
+0.785 ns.

Release 1.2 rebuilt from its commit
-----------------------------------

``make all eco metal`` in a fresh clone of commit 564290f, with an empty
build folder on this machine, exited 0 in about 8 minutes of processor
time. Its GDS digests::

  b3c7b79927d9debd2a8231de751342e6f2dd1ac50edeeb3756d3428333a9d9d5  build/rlu_quad/final/final.gds
  e6411df16df14cbb5a6422bd8d90d7bffa010ae39700b354a03f59d646b0bb94  build/rlu_top/final/final.gds
  1386c46908a85891d73e17f736f299001a9a2ef45e648ed826bf6f3bdde0bf35  build/eco/rlu_quad/final/final.gds
  b4160327a050ea60e6ca6afa6c8cde1e089b3f4358a9a177166d6f1deff038d7  build/eco/rlu_top/final/final.gds
  b4b73213a09fa7b4ec64ee62b5b1f47d7383bb25e5b86349ced7132756c19640  build/metal/rlu_quad/final/final.gds
  a102a8ca04c268b7272d4f1f4abee60b1176f6559af8dfe838f48da8874b46da  build/metal/rlu_top/final/final.gds

The first four equal run 017's digests, which run 019 lists. Run 019's
record gives no digests of the metal-only layouts, so the last two could
not be compared with that run; they are recorded here for later rebuilds.
