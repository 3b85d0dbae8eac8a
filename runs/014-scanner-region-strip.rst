014: scanner region with a strip in the notch, and its review
=============================================================

Run 013 kept the ECO's centroid 3 um inside its limit. This run, from
commit 7185b9b, gave the scanner region two boxes: a strip of the notch
along the timestamp SRAM's east side, 75.84 um wide, facing the link SRAM,
and a shallower box under the SRAM, the two sized together for the
region's 663 cells at 50%. Both levels and the ECO were built, the
partition and the top were signed off with the release bars, and the
revised floorplan was reviewed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 013
     - Run 014
   * - Partition setup, hold, flow's final report (ns)
     - +0.375, +0.043
     - +0.527, +0.043
   * - Partition setup, hold, sign-off (ns)
     - not run
     - +0.623, +0.063
   * - Top setup, hold, flow's final report (ns)
     - +0.862, +0.051
     - +1.378, +0.025
   * - Top setup, hold, sign-off (ns)
     - not run
     - +1.338, +0.055
   * - Scanner registers to link SRAM port B, setup (ns)
     - +0.644
     - +0.768
   * - ECO's added cells, count, centroid and farthest from the SRAM (um)
     - 92, 97, 127
     - 105, 67, 87

Sign-off's verdicts::

  SIGNOFF FAIL rlu_quad (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF FAIL rlu_top (not signed off): 29 passed; failed: levels, record; not applicable: frozen, rebuilt, faults

The record checks failed on the new layout's figures (partition cell area
299,463 against 292,828 um2, power 11.588 against 11.075 mW, wire length
939,514 against 867,111 um; top power 70.847 against 68.899 mW, setup
+1.338 against +1.143 ns), and the top's levels check on the partition's
failed verdict. Every other check passed at both levels.

Review
------

The review worked the region's area, the paths to the link SRAM, the spare
islands and the ECO's placement on these layouts and showed these faults.
Each is a row of the design review.

* The rule that put every later cell serving only the scanner into the
  region took the 15 port buffers of ``tb_time``, which CTS had put at the
  east pins, 1.3 mm west into the strip. Each ``tb_time`` pin then drove
  about 1.35 mm of wire, 0.148 to 0.213 pF in the partition's timing view,
  against at most 0.014 pF on every other input.
* The same rule moved the ECO timing stage's eight slew buffers up to
  902 um, from the nets that they split into the strip. Their inputs then
  had slews of 1.53 to 1.89 ns in the review's timing run.
* The region was sized for the floorplan's cells alone. With the spare
  island, the buffers that joined later and the ECO it reached 59.9% in the
  frozen layout and 67.4% with the ECO.
* The text gave the wrong reason for the slack of the scanner's paths to
  the link SRAM: the worst ends at the write data ``B_DIN[4]``, whose setup
  time is 0.77 ns, and starts at the purge slot.
* The power grid section described Metal5 straps over the logic. The grid
  has them only over the SRAMs.
* The ECO's five registers behind the inspection's clock gate arrived
  later than every other register (skew 0.299 ns at the slow corner), with
  a fast-corner hold slack of 0.001 ns in the flow's final report. The
  clock gate's input net, a leaf of the tree, was 1,223 um long.
* Smaller text faults: the scanner island's stated place, the registers'
  split, distances not named Manhattan, and spare cells counted among the
  region's cells in the generated tables.

The next run narrows the rule: a later cell joins the region only when a
member drives it and it drives only members or the timestamp SRAM, and
never a port buffer, a clock buffer or a don't-touch cell. The region is
sized at 45%, and the documents were corrected.
