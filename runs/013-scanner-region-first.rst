013: scanner region under the timestamp SRAM, first attempt
===========================================================

Releases 1.0 and 1.0.1 left the aging scanner where global placement put
it: 59 of its 108 registers below the link SRAM, and the ECO's 92 cells
918 um from the timestamp SRAM. This run held the scanner in one
inclusive region under the timestamp SRAM and placed the five spare-cell
islands. It was made from commit 7185b9b with the region's strip in the
notch taken out of the partition's floorplan script (a single box, as in
the working tree before that commit), built in a build folder of its own
through both levels and the ECO.

The floorplan found 663 cells (13,911 um2) that serve only the scanner and
the timestamp SRAM and sized one box under the SRAM for them at 50%:
(10.56, 347.76) to (259.20, 461.16) um. Every scanner register stayed in
it, and the registers' centroid moved from (666, 338) to (118, 406) um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 012
     - Run 013
   * - Partition setup, hold, flow's final report (ns)
     - +0.578, +0.050
     - +0.375, +0.043
   * - Top setup, hold, flow's final report (ns)
     - +1.281, +0.025
     - +0.862, +0.051
   * - Global-route overflow, partition and top
     - 0, 0
     - 0, 1
   * - Partition placed cells, spare cells apart
     - 13,152
     - 13,536 and 145 spare
   * - Scanner registers to link SRAM port B, setup (ns)
     - +1.098
     - +0.644
   * - ECO's added cells, centroid and farthest from the timestamp SRAM (um)
     - 918, not measured
     - 97, 127

What it decided
---------------

* The ECO's cells first went where their nets pulled them. 87 of the 92
  stood in the region, and the rest followed a changed point whose load is
  outside it: ``eco_cell_5``, a NAND4 of the purge term, stood at x = 520
  um, 345 um from the SRAM. The edit now puts every new cell into the
  scanner's group, since the change lies in the scanner alone. The figures
  in the table are with that rule.
* With every cell in one box under the SRAM, the ECO's centroid was 97 um
  from the SRAM, 3 um inside the limit of 100. The box is 249 um wide and
  113 um deep, and the ECO's cells, which take the link SRAM's read data
  and the queue state's head changes, settled in its south-east part. The
  next run adds a strip of the notch along the SRAM's east side, facing
  the link SRAM, and makes the box under the SRAM shallower.
* The tree stage's legalization moved a cell 1,272.5 um: the stage put
  every new cell that serves only the scanner into the region, the port
  buffers of ``tb_time`` too. This was not seen here and was found by the
  review of run 014.

The reset's recovery paths from ``rst_n``, with its 5 ns input delay, set
the partition's worst setup in both runs. The top's overflow of one was not
followed further, since the next floorplan replaced this one.
