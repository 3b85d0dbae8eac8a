Youngberry-RLU integration
==========================

Youngberry-RLU is delivered as one hard block, ``rlu_top``, which you place
in the chip like a macro. It holds the route lookup, the register block with
its AXI4-Lite slave and the stations of the packet buffer's read bus, and it
places the hardened partition ``rlu_quad`` four times, one for each quad of
four ingress ports. The ports, registers and their behaviour are given in
*Youngberry-RLU interface*, and the design behind them in *Youngberry-RLU
specification*. The figures on this page are those of release 1.4 (run
025, rebuilt by its release run 026), unless a table says otherwise.
Release 1.4 gates the clock of the registers that load only on an event,
which cuts the workload's power by 14% at the top and 21% in each
partition, and keeps the function, outlines, pins, pin order, power grid
plan and both speed grades (117.6 MHz and 130 MHz). The frozen partition,
the ECO and the metal-only change are laid out again, so its base layers
differ from those of release 1.3 (commit 3138f24, run 023), which stays
buildable from its commit. The set to fabricate is ``metal``, and
``metal_130`` holds the same layouts with the grade's constraints and the
views written with them.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Instances
     - SRAMs
   * - ``rlu_top``
     - 2300.80 x 2876.00
     - one, placed in the chip
     - 6 of its own
   * - ``rlu_quad``
     - 1360.80 x 680.40
     - ``u_quad0`` at (20.16, 2173.50) and ``u_quad1`` at (20.16, 1455.30),
       both R0, ``u_quad2`` at (20.16, 737.10) and ``u_quad3`` at
       (20.16, 18.90), both MX
     - 2 each

You integrate ``rlu_top`` alone. The partition's views are handed off too,
because the top's netlist instantiates ``rlu_quad``, and a flat timing run
of both levels reads the partition's netlist and its parasitics of each
corner.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff``,
under ``frozen`` for the frozen design, under ``eco`` for the ECO, under
``metal`` for the metal-only change and under ``metal_130`` for the
metal-only change at the 130 MHz grade, whose function-mode constraints set
``clk`` to 7.692 ns and ``axi_clk`` to 15.384 ns and whose views are written
with them. The set ``compact`` holds the views of the compact derivative
(section Compact derivative). Each set has a folder for each level,
and ``build/handoff/README.rst`` lists every file with its SHA-256
checksum.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.gds``
     - Layout, with the kit's cells and SRAMs merged in and, at the top, the
       partitions.
   * - ``LEVEL.lef``
     - Abstract with the pins and obstructions.
   * - ``LEVEL_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - Timing view of each corner, in mode ``func``.
   * - ``LEVEL.v``
     - Routed netlist. The top's netlist instantiates ``rlu_quad``.
   * - ``LEVEL_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - Parasitics of the level's own nets at each corner.
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - Constraints of each mode.

The corners are the kit's. The SRAMs' fast corner is characterized at
-55 C, the cells' at -40 C.

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells
     - Capacitance scale
   * - slow
     - 1.08 V, 125 C
     - 1.12
   * - typ
     - 1.20 V, 25 C
     - 1.00
   * - fast
     - 1.32 V, -40 C
     - 0.88

The parasitics are extracted once with the kit's OpenRCX rules and the
technology LEF's via resistances, and the capacitance is then scaled for each
corner as the sign-off does. The flow's own parasitics, from which the
partition's timing views and the flat timing runs are made, are scaled in
the same way from the flow platform's extraction. Read the top's file for the top's nets and each
partition's file with ``-path u_quad<q>`` for its nets.

Each timing view is written in a session that loads only its own corner,
from the constraints without the port drivers, so that the driver of your
own cell is not counted twice. The top's view times the partitions by their
own views of the same corner.

Note that the timing views leave out the exceptions that end at a port
(``-to``), such as the false path to the scan outputs in mode ``func``. The
views time those paths as ordinary paths, so they are pessimistic there.

The constraint files stand alone. Every delay is a number, and no file
sources a script or uses a Tcl variable or procedure, so that any timing
tool reads them. Each port delay names a reference pin (``-reference_pin``),
the clock pin of the block's register that is nearest the mean clock
arrival at every corner. A port is therefore timed against the clock as it
arrives inside the block, and you must read the routed netlist with the
file. ``make handoff`` checks each written file against
the project's constraints: the same clocks, port delays, uncertainties,
loads, drivers, derates and exceptions, and the same slack through every
port at both corners.

The ECO and the metal-only change change only the partition. Their sets
have the partition's new views and GDS, and the top's GDS merged with the
new partition. The top's netlist, abstract and parasitics equal the frozen
set's, and its timing views and constraints are written again over the new
partition's views. The metal set's partition abstract equals the ECO set's,
since the change moves no pin and no obstruction.

Pins
----

Every signal pin is a shape of 0.20 x 0.72 um on a routing track at the
die's edge. The west and east edges take their pins on Metal3, the north
and south edges on Metal2 and Metal4. Positions are measured along the edge
from the die's south-west corner.

.. Generated by flow/scripts/handoff_pins.py from the final DEFs; do not edit.

.. list-table:: ``rlu_top``, west edge
   :header-rows: 1

   * - Pins
     - Count
     - In, out
     - Layers
     - Pitch (um)
     - From (um)
     - To (um)
   * - ``hdr3_*``
     - 64
     - 42, 22
     - Metal3
     - 0.84
     - 435.54
     - 488.46
   * - ``hdr2_*``
     - 64
     - 42, 22
     - Metal3
     - 0.84
     - 1153.74
     - 1206.66
   * - ``hdr1_*``
     - 64
     - 42, 22
     - Metal3
     - 0.84
     - 1666.14
     - 1719.06
   * - ``hdr0_*``
     - 64
     - 42, 22
     - Metal3
     - 0.84
     - 2384.34
     - 2437.26

.. list-table:: ``rlu_top``, east edge
   :header-rows: 1

   * - Pins
     - Count
     - In, out
     - Layers
     - Pitch (um)
     - From (um)
     - To (um)
   * - ``s_axi_*``
     - 114
     - 73, 41
     - Metal3
     - 0.84
     - 4.62
     - 99.54
   * - ``deq3_*``, ``dsc3_*``
     - 69
     - 16, 53
     - Metal3
     - 0.84
     - 266.28
     - 323.40
   * - ``deq2_*``, ``dsc2_*``
     - 69
     - 16, 53
     - Metal3
     - 0.84
     - 984.48
     - 1041.60
   * - ``deq1_*``, ``dsc1_*``
     - 69
     - 16, 53
     - Metal3
     - 0.84
     - 1831.20
     - 1888.32
   * - ``deq0_*``, ``dsc0_*``
     - 69
     - 16, 53
     - Metal3
     - 0.84
     - 2549.40
     - 2606.52

.. list-table:: ``rlu_top``, north edge
   :header-rows: 1

   * - Pins
     - Count
     - In, out
     - Layers
     - Pitch (um)
     - From (um)
     - To (um)
   * - ``rbus_in[287:0]``
     - 288
     - 288, 0
     - Metal2, Metal4
     - 0.48 (0.96 per layer)
     - 2149.44
     - 2287.20

.. list-table:: ``rlu_top``, south edge
   :header-rows: 1

   * - Pins
     - Count
     - In, out
     - Layers
     - Pitch (um)
     - From (um)
     - To (um)
   * - ``axi_clk``, ``axi_rst_n``, ``clk``, ``rst_n``, ``scan_en``, ``scan_in[14:0]``, ``scan_out[14:0]``, ``test_mode``
     - 36
     - 21, 15
     - Metal2
     - 0.96
     - 1747.68
     - 1781.28
   * - ``rbus_out[287:0]``
     - 288
     - 0, 288
     - Metal2, Metal4
     - 0.48 (0.96 per layer)
     - 2149.44
     - 2287.20

The header pins of each partition face the top's ``hdr<q>_*`` pins across
the 20 um west strip, and the dequeue and discard pins of the top stand at
the height of the partition's own. The read bus runs straight down the
east corridor from ``rbus_in`` to ``rbus_out``.

The partition's pins, in its R0 view:

.. Generated by flow/scripts/handoff_pins.py from the final DEFs; do not edit.

.. list-table:: ``rlu_quad``, west edge
   :header-rows: 1

   * - Pins
     - Count
     - In, out
     - Layers
     - Pitch (um)
     - From (um)
     - To (um)
   * - ``hdr_*``
     - 64
     - 42, 22
     - Metal3
     - 0.84
     - 210.84
     - 263.76

.. list-table:: ``rlu_quad``, east edge
   :header-rows: 1

   * - Pins
     - Count
     - In, out
     - Layers
     - Pitch (um)
     - From (um)
     - To (um)
   * - ``lkq_id[15:0]``, ``lkq_ready``, ``lkq_tag[3:0]``, ``lkq_valid``, ``lkr_port[3:0]``, ``lkr_status[1:0]``, ``lkr_tag[3:0]``, ``lkr_valid``
     - 33
     - 12, 21
     - Metal3
     - 2.52
     - 11.34
     - 91.98
   * - ``clk``, ``rst_n``
     - 2
     - 2, 0
     - Metal3
     - 0.84
     - 100.38
     - 101.22
   * - ``cfg_*``, ``tb_time[14:0]``
     - 90
     - 57, 33
     - Metal3
     - 0.84
     - 108.36
     - 183.12
   * - ``scan_en``, ``scan_in[2:0]``, ``scan_out[2:0]``, ``test_mode``
     - 8
     - 5, 3
     - Metal3
     - 0.84
     - 189.84
     - 195.72
   * - ``deq_*``, ``dsc_*``
     - 69
     - 16, 53
     - Metal3
     - 0.84
     - 375.90
     - 433.02

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Registers
   * - ``clk``
     - 8.503 ns (117.6 MHz); 7.692 ns (130 MHz) in the grade's set
     - 40 ns (25 MHz)
     - the top's core, the read-bus stations and the partitions
   * - ``axi_clk``
     - 17.006 ns; 15.384 ns in the grade's set
     - 40 ns
     - the AXI4-Lite slave

You must make ``axi_clk`` from ``clk`` by dividing it by two, so that every
rising edge of ``axi_clk`` coincides with a rising edge of ``clk`` at the
block's pins. The two clocks are synchronous. A path between them is timed
as an ordinary path with one ``clk`` period for setup and hold at the common
edge, and it has no synchronizer. Balance the two pins against each other
in the chip's clock tree, because the block's trees start at its pins.

Both trees are built inside the block. The top's tree delivers the clock to
each partition's clock pin earlier than to its own registers, by the
partition's insertion delay, so that the registers of both levels see one
arrival. The insertion delay from each clock pin to the registers:

.. list-table:: Insertion delay, mean at the registers (ns)
   :header-rows: 1

   * - Clock pin
     - Registers
     - slow
     - typ
     - fast
   * - ``clk``
     - the top's own
     - 3.758
     - 2.395
     - 1.600
   * - ``axi_clk``
     - the top's own
     - 3.500
     - 2.167
     - 1.456
   * - ``clk`` of ``rlu_quad``
     - the partition's
     - 1.355
     - 0.848
     - 0.556
   * - ``clk`` of ``rlu_quad``, ECO and metal-only change
     - the partition's
     - 1.356
     - 0.848
     - 0.556

The means are the sign-off's, of the layouts of run 025, which the release
run 026 rebuilt. The tops of the ECO and the metal-only change have the same
insertion delays as the frozen top's. The top's ``clk`` registers spread
from 3.466 to 3.792 ns at the slow corner and from 1.637 to 1.845 ns at the
fast one, and its ``axi_clk`` registers lie within 0.018 ns (the layout's
final report). The partition's mean includes its 64 link SRAM read-data
registers, which are clocked up to 0.38 ns after it at the slow corner. The
top's tree puts delay buffers in front of each partition's clock pin until
the partition's registers meet the top's mean arrival, at the tree stage
and again on the global route's wires, and flat timing measures 0.136 ns
between the levels' means at the slow corner and 0.219 ns at the fast one.
The timing views carry the insertion delay of each clock pin as its
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs.

The clock's uncertainty in the constraints is 0.25 ns for setup and
0.05 ns for hold, with a derate of 5% (early 0.95, late 1.05) on cells and
nets. Set the chip's clock uncertainty to cover the jitter and the skew
between the chip's registers and the block's pins.

Resets
------

``rst_n`` resets the core and the four partitions, and ``axi_rst_n`` resets
the AXI4-Lite slave alone. Both are active low, and you can assert and
release them at any time, because each one passes a two-stage synchronizer
in its own domain for its assertion as well as its release. Hold each low
for at least four cycles of its clock. The AXI4-Lite reset takes effect at
the second rising edge of ``axi_clk`` after the pin falls and ends at the
second rising edge after it rises. The core reset takes effect four or five
``clk`` edges after ``rst_n`` falls and ends the same number of edges after it
rises, because it is passed to the core only after the AXI4-Lite slave has
stopped taking transfers. The outcome of each reset at the ports is
given in *Youngberry-RLU interface*, section Clocks and resets.

The route tables are SRAMs without a reset, and a core reset keeps them.
After power-up, software must write every level-0 entry and every level-1
table that a written level-0 entry selects before the first header arrives
(*Youngberry-RLU interface*, section Lookup).

The reset pins carry no clocked budget. The constraints bound the path from
each pin to its synchronizer by ``set_max_delay`` of 4.0 ns in ``func``
(20.0 ns in ``shift``), ignoring clock latency, and check no hold on it. In
``test_mode`` the synchronizers are bypassed, and the tester drives the
resets of the flops directly.

Port budgets
------------

The constraints give each port an outside share of the period, counted from
the mean arrival of its clock at the block's registers (the reference pin).
For an input, your logic and wires may take that long from the clock edge
to the pin. For an output, your logic needs that long from the pin to the
capturing edge. Every minimum is 0.0 ns. Each input is driven by
``sg13g2_buf_4`` in the constraints, and each output carries 10 fF.

.. list-table:: Top ports, outside share (ns)
   :header-rows: 1

   * - Ports
     - Clock
     - Input
     - Output
   * - ``hdr<q>_*``
     - ``clk``
     - 3.4
     - 3.4
   * - ``deq<q>_*``, ``dsc<q>_*``
     - ``clk``
     - 3.8
     - 3.8
   * - ``rbus_in``, ``rbus_out``
     - ``clk``
     - 4.3
     - 4.3
   * - ``s_axi_*``
     - ``axi_clk``
     - 7.7
     - 7.7
   * - ``scan_in``, ``scan_out``, ``func``
     - ``clk``
     - 4.0
     - 4.0 (false path)
   * - ``scan_in``, ``scan_out``, ``shift``
     - ``clk``, chain 2 on ``axi_clk``
     - 10.0
     - 10.0

The partition's budgets are the sign-off's limits for every placement of
``rlu_quad``. The partition's share is the period less the outside share
and the setup uncertainty, and the top's wires and logic fit into the
outside share. The lookup request's outside share follows the period, so
that the partition keeps the same 1.392 ns at either clock, and every other
share is the same in nanoseconds at both clocks. The derivation is given in
*Youngberry-RLU specification*, section Budgets.

.. list-table:: Partition ports, outside share at least (ns)
   :header-rows: 1

   * - Ports
     - Input
     - Output
   * - ``lkq*``
     - 5.8
     - 7.1; 6.3 at 130 MHz
   * - ``lkr*``
     - 5.0
     - 5.0
   * - ``hdr*``
     - 4.5
     - 4.0
   * - ``deq*``, ``dsc*``
     - 6.0
     - 6.0
   * - ``tb_time*``, ``cfg*``, ``rst_n``
     - 5.0
     - 5.0
   * - ``scan_*``
     - 4.0
     - 4.0

Power
-----

The block has one supply, VDD, and its ground, VSS, at 1.2 V typical. The
partition's grid has Metal1 rails along the rows, joined to vertical
TopMetal1 straps, which are its supply pins, and horizontal Metal5 straps
over its SRAMs only. The top's grid has
Metal1 rails in its own rows, vertical TopMetal1 straps over the spine and
the west strip, and horizontal TopMetal2 straps across the whole die, which
join each partition's TopMetal1 pins where they cross. The TopMetal2 straps
are the top's supply pins.

.. Generated by flow/scripts/handoff_pins.py from the final DEFs; do not edit.

.. list-table:: ``rlu_top``, supply pins
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - Width (um)
     - Pitch (um)
     - Span (um)
     - Edge stubs
   * - VDD
     - TopMetal2, horizontal
     - 41
     - 4.0
     - 75.6
     - 1440.4 to 2300.8
     - 76
   * - VSS
     - TopMetal2, horizontal
     - 41
     - 4.0
     - 75.6
     - 1440.4 to 2300.8
     - 76

.. list-table:: ``rlu_quad``, supply pins
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - Width (um)
     - Pitch (um)
     - Span (um)
     - Edge stubs
   * - VDD
     - TopMetal1, vertical
     - 17
     - 4.0
     - 75.6
     - 658.16 to 658.16
     - 0
   * - VSS
     - TopMetal1, vertical
     - 18
     - 4.0
     - 75.6
     - 658.57 to 658.98
     - 0

Connect your grid to both ends of every TopMetal2 strap that spans the
die, at the west and east edges, where the stubs of 2 um mark the feed
points. The sign-off fed the block there and nowhere else. The three
shorter straps end inside the die and are fed through the block's own grid.

.. list-table:: Static IR drop, typical corner, on the workload's power
   :header-rows: 1

   * - Level
     - Measured from
     - VDD
     - VSS
     - Plan's share
   * - ``rlu_quad``
     - its TopMetal1 pins
     - 0.026% (0.31 mV)
     - 0.046% (0.56 mV)
     - 1.5%
   * - ``rlu_top``
     - its feed points to the partitions' pins
     - 0.264% (3.17 mV)
     - 0.180% (2.16 mV)
     - 1.5%

With the ECO and the metal-only change, the partition's drops are 0.026%
and 0.049% and the top's the same as the frozen top's, and at the 130 MHz
grade 0.028% and 0.054% at the partition and 0.292% and 0.198% at the top
(run 025). The drops are static, from the workload's average power. The
top's worst point on VDD is a clock buffer (``sg13g2_buf_16``) in the
channel between ``u_quad1`` and ``u_quad2`` at mid-height.

The requirements limit the static drop inside the block to 3% of the supply
on each rail, from the feed points to every cell, and the plan gives each
level half of it. The two levels' drops add to about 0.3% on each rail.
Your grid's drop up to the feed points comes on top of that. The block draws
61.3 mW on the workload at the typical corner, 9.2 mW of it in each
partition, and 61.7 mW with the ECO and the metal-only change; at 130 MHz
the metal-only change draws 68.2 mW, 10.3 mW in each partition (sign-off,
run 025). Release 1.3 drew 72.0 mW and 79.6 mW; the difference is the clock
gating of release 1.4 (see *Youngberry-RLU specification*, section Clock
gating).

Scan and test mode
------------------

Every flop is on a scan chain, and each chain keeps to one clock. The
chains are stitched in the layout in the order of placement, with one pair
of top-level ports each.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Holds
     - Flops
   * - 0, 1
     - ``clk``
     - the top's ``clk`` registers
     - 688, 689
   * - 2
     - ``axi_clk``
     - the top's ``axi_clk`` registers
     - 114
   * - ``3 + 3q`` to ``5 + 3q``
     - ``clk``
     - the three chains of ``u_quad<q>``
     - 930, 930, 931

To shift, hold ``scan_en`` and ``test_mode`` high and run both clocks at
25 MHz, with coincident rising edges as in function. ``scan_en`` opens every
clock gate and selects the chain inputs, and ``test_mode`` bypasses both
reset synchronizers and holds every SRAM idle. The SRAMs are neither reset
nor scanned. In function, hold both low. ``scan_out`` then follows the last
flop of each chain and is not timed.

Routing layers and blockages
----------------------------

Signals are routed on Metal1 to Metal5 at both levels, and the grids use
TopMetal1 and TopMetal2. The top's abstract obstructs every layer from
Metal1 to TopMetal2 over the whole die, so you can route no wire across the
block. Reach its pins from outside the die edge on the pin's own layer.

The partition's abstract obstructs Metal1 to TopMetal1 over its die and
leaves TopMetal2 free for the top's straps.

Spare cells
-----------

Each partition carries five islands of spare cells for a metal-only change
after tape-out. They serve no function in the released design. Their
inputs are tied low through ``sg13g2_tielo`` cells (each flop's reset high
through an ``sg13g2_tiehi``), their outputs are left open, and a spare
flop's clock is tied low, so it is out of the clock tree and the scan
chains. The positions below are those of the routed partition of run 025
in its R0 view. In ``u_quad2`` and ``u_quad3``, which are placed MX, y is
mirrored.

.. list-table::
   :header-rows: 1

   * - Island
     - Beside
     - Cells about (um)
   * - ``spare_scanner_*``
     - aging scanner, in its region east of the timestamp SRAM
     - (260, 480) to (285, 504)
   * - ``spare_header_*``
     - header capture
     - (152, 242) to (193, 262)
   * - ``spare_queues_*``
     - queue state and enqueue
     - (410, 238) to (443, 258)
   * - ``spare_link_*``
     - link scheduler
     - (716, 302) to (742, 326)
   * - ``spare_dequeue_*``
     - dequeue, discard and register logic
     - (839, 340) to (870, 364)

Every island holds four ``sg13g2_nand2_1``, four ``sg13g2_nor2_1``, four
``sg13g2_inv_1``, two each of ``sg13g2_and2_1``, ``sg13g2_or2_1``,
``sg13g2_mux2_1`` and ``sg13g2_buf_2``, two ``sg13g2_sdfrbp_1`` and seven
tie cells, 29 cells in all, and 145 in a partition. The cells are marked
don't-touch in the database.

A metal-only change uses them as follows. Take the cells from the island
nearest to the logic that changes. Take each input that the change needs
off its tie net and join it to its new net, and join the output. Leave the
other inputs on their ties. A spare flop takes its clock from the nearest
leaf net of the ``clk`` tree, its reset from the reset net of its
neighbours, its scan enable from ``scan_en``, and either stays off the
chains with its scan data tied low or is stitched in, as the change's scan
plan decides. Route the changed nets incrementally on Metal1 to Metal5
with every other wire kept, then extract, time both levels and run the
sign-off again. The base layers, and so the partition's abstract and
outline, stay the same.

The metal-only change was made this way, by ``make metal``, in release 1.2
and again on the ECO partitions of releases 1.3, 1.4 and 1.6:

#. The change was read off the ECO partition's netlist. The refused type's
   decode is one NAND4, ``eco_cell_7``, and types 8 and 10 differ only in
   bit 1, so dropping that input is the whole change (see *Youngberry-RLU
   specification*, section Metal-only change: doorbell packets). No spare
   gate is needed. The nearest island is the scanner's, and its tie-high
   cell ``spare_scanner_28`` gives the constant.
#. The edit list ``metal/edit.txt`` names each pin move: the NAND4's B input
   from ``eco_net_3`` to ``spare_scanner_28_net``, and the register's Q_N,
   which no longer has a load, off ``eco_net_3``. The edit stage applies it
   to the ECO's final database, fill included, lifting the spare net's
   don't-touch for the move alone, and removes the empty net with its
   wires.
#. The route stage reroutes the moved nets incrementally on Metal1 to
   Metal5. It inserts no antenna diode, which would be a new cell, and stops
   on an antenna fault instead. In release 1.3 the router rerouted one net,
   the new connection, from the island to the NAND4 on Metal2 to Metal4
   with a 14.4 um jog on Metal5, and the removed net's wires went with it.
   In release 1.4 it also rerouted the island's tie-low net
   ``spare_scanner_24_net`` beside the new connection.
   ``make metal-masks`` compares the edited partition's GDS with the ECO
   partition's: the change touches Metal1 to Metal5 and Via1 to Via4, so
   it needs those nine masks. With Metal5 closed to the global route the
   detailed router still took the same jog. With the route stage's signal
   layers ending at Metal4, the router took the other nets' Metal5 wires
   for violations and rerouted them, and the partition's setup slack fell
   to -0.652 ns, so no route below Metal5 was found.
#. The final, GDS and view stages are those of the ECO. The sign-off of
   ``rlu_quad_metal`` holds the base layers, fill included, the pins, the
   pin order, the outline and the layers from TopVia1 up against the ECO's
   final database, and proves the layout against the RTL with both patches.

``make metal-spares`` counts the spare cells that each island still has.
A gate or flop counts as left while every input is on a tie cell and no
output is joined, and a tie cell counts as used once its net reaches a cell
that is not a spare. The check fails on a spare that drives a net with an
input still on a tie, or that has inputs off its ties and drives nothing.
After the metal-only change (run 025):

.. list-table::
   :header-rows: 1

   * - Island
     - Cells
     - Gates used
     - Flops used
     - Tie cells used
     - Cells left
   * - ``spare_dequeue_*``
     - 29
     - 0
     - 0
     - 0
     - 29
   * - ``spare_header_*``
     - 29
     - 0
     - 0
     - 0
     - 29
   * - ``spare_link_*``
     - 29
     - 0
     - 0
     - 0
     - 29
   * - ``spare_queues_*``
     - 29
     - 0
     - 0
     - 0
     - 29
   * - ``spare_scanner_*``
     - 29
     - 0
     - 0
     - 1
     - 28

Every spare gate and flop is still free, so each island can still take a
change of up to four NAND2, four NOR2, four inverters, two each of AND2,
OR2, MUX2 and BUF2 and two flops. The scanner's tie-high cell now also
drives the NAND4, and still holds its two spare flops' resets high, so a
later change that uses those flops takes their resets from a functional
reset net, as above. A constant 1 that a later change needs near the
scanner can share the same tie net. The other islands' tie-high cells are
free.

Compact derivative
------------------

The compact derivative has the function of the metal-only change, the RTL
with both patches, laid out again in a smaller partition and a smaller top.
Its levels keep the design names ``rlu_top`` and ``rlu_quad``, and the flow
builds them as the levels ``rlu_top_compact`` and ``rlu_quad_compact`` into
``build/compact``. It is constrained with the released block's constraint
files at 117.6 MHz and has no 130 MHz grade. The figures in this section
are read from its own layouts.

Since the names are the same, take every view of the derivative from its
own hand-off set. The compact partition does not fit the released top, and
the released partition does not fit the compact top.

Outlines
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Instances
     - SRAMs
   * - ``rlu_top``, compact
     - 2034.40 x 2543.00
     - one, placed in the chip
     - 6 of its own
   * - ``rlu_quad``, compact
     - 1194.48 x 597.24
     - ``u_quad0`` at (20.16, 1924.02) and ``u_quad1`` at (20.16, 1288.98),
       both R0, ``u_quad2`` at (20.16, 653.94) and ``u_quad3`` at
       (20.16, 18.90), both MX
     - 2 each

The partition is a 2:1 rectangle lying flat, as the released one is, but
its core is sized for a starting utilization of 70% instead of 53%. It is
planned as the released partition is, with both SRAMs along the north
edge, the header pins on the west edge and the other groups on the east
edge. The partition covers 713,391 um2 against the released partition's
925,888 um2.

The top is a 1.25:1 rectangle standing upright, and the column of
partitions alone sets its height. The plan sizes the die for four
partitions, channels of 40 um and a margin of 17 um at each end, and the
channels came out at 37.80 um, rounded down to whole rows. The six table
SRAMs stand at mid-height beside the column in three rows of two, and the
read bus runs in a corridor of 150 um along the east edge. The top covers
5,173,479 um2 against the released top's 6,617,101 um2.

Pin plan
~~~~~~~~

The pins are made as those of the released block (section Pins), on Metal3
at the west and east edges and on Metal2 and Metal4 at the north and south
edges. The tables name each level by its build name.

At the top, ``clk`` and ``axi_clk`` have left the south edge for the east
edge, where they enter side by side at mid-height. The east edge holds,
from south to north, the AXI4-Lite ports, the dequeue and discard pins of
``u_quad3`` and ``u_quad2``, ``clk`` and ``axi_clk``, and the dequeue and
discard pins of ``u_quad1`` and ``u_quad0``. As in the released top, the header pins face each partition's
own across the 20.16 um west strip, the dequeue and discard pins stand at
the height of the partition's own, and the read bus enters on the north
edge and leaves on the south edge in the corridor. The resets and the scan
ports stay on the south edge, in the middle of the spine.

.. Generated by flow/scripts/handoff_pins.py from the final DEFs; do not edit.

.. list-table:: ``rlu_top_compact``, west edge
   :header-rows: 1

   * - Pins
     - Count
     - In, out
     - Layers
     - Pitch (um)
     - From (um)
     - To (um)
   * - ``hdr3_*``
     - 64
     - 42, 22
     - Metal3
     - 0.84
     - 393.96
     - 446.88
   * - ``hdr2_*``
     - 64
     - 42, 22
     - Metal3
     - 0.84
     - 1029.00
     - 1081.92
   * - ``hdr1_*``
     - 64
     - 42, 22
     - Metal3
     - 0.84
     - 1458.24
     - 1511.16
   * - ``hdr0_*``
     - 64
     - 42, 22
     - Metal3
     - 0.84
     - 2093.28
     - 2146.20

.. list-table:: ``rlu_top_compact``, east edge
   :header-rows: 1

   * - Pins
     - Count
     - In, out
     - Layers
     - Pitch (um)
     - From (um)
     - To (um)
   * - ``s_axi_*``
     - 114
     - 73, 41
     - Metal3
     - 0.84
     - 4.62
     - 99.54
   * - ``deq3_*``, ``dsc3_*``
     - 69
     - 16, 53
     - Metal3
     - 0.84
     - 266.28
     - 323.40
   * - ``deq2_*``, ``dsc2_*``
     - 69
     - 16, 53
     - Metal3
     - 0.84
     - 901.32
     - 958.44
   * - ``clk``, ``axi_clk``
     - 2
     - 2, 0
     - Metal3
     - 0.84
     - 1270.08
     - 1270.92
   * - ``deq1_*``, ``dsc1_*``
     - 69
     - 16, 53
     - Metal3
     - 0.84
     - 1581.72
     - 1638.84
   * - ``deq0_*``, ``dsc0_*``
     - 69
     - 16, 53
     - Metal3
     - 0.84
     - 2216.76
     - 2273.88

.. list-table:: ``rlu_top_compact``, north edge
   :header-rows: 1

   * - Pins
     - Count
     - In, out
     - Layers
     - Pitch (um)
     - From (um)
     - To (um)
   * - ``rbus_in[287:0]``
     - 288
     - 288, 0
     - Metal2, Metal4
     - 0.48 (0.96 per layer)
     - 1883.04
     - 2020.80

.. list-table:: ``rlu_top_compact``, south edge
   :header-rows: 1

   * - Pins
     - Count
     - In, out
     - Layers
     - Pitch (um)
     - From (um)
     - To (um)
   * - ``axi_rst_n``, ``rst_n``, ``scan_en``, ``scan_in[14:0]``, ``scan_out[14:0]``, ``test_mode``
     - 34
     - 19, 15
     - Metal2
     - 0.96
     - 1532.16
     - 1563.84
   * - ``rbus_out[287:0]``
     - 288
     - 0, 288
     - Metal2, Metal4
     - 0.48 (0.96 per layer)
     - 1883.04
     - 2020.80

The compact partition has the released partition's pins, on the same edges
and in the same order. The lookup ports, clock, reset, register bus,
timebase and scan groups keep their positions on the east edge, and the
header group and the dequeue and discard group move with the smaller
outline. The positions are in the partition's R0 view, and in ``u_quad2``
and ``u_quad3``, which are placed MX, y is mirrored.

.. Generated by flow/scripts/handoff_pins.py from the final DEFs; do not edit.

.. list-table:: ``rlu_quad_compact``, west edge
   :header-rows: 1

   * - Pins
     - Count
     - In, out
     - Layers
     - Pitch (um)
     - From (um)
     - To (um)
   * - ``hdr_*``
     - 64
     - 42, 22
     - Metal3
     - 0.84
     - 169.26
     - 222.18

.. list-table:: ``rlu_quad_compact``, east edge
   :header-rows: 1

   * - Pins
     - Count
     - In, out
     - Layers
     - Pitch (um)
     - From (um)
     - To (um)
   * - ``lkq_id[15:0]``, ``lkq_ready``, ``lkq_tag[3:0]``, ``lkq_valid``, ``lkr_port[3:0]``, ``lkr_status[1:0]``, ``lkr_tag[3:0]``, ``lkr_valid``
     - 33
     - 12, 21
     - Metal3
     - 2.52
     - 11.34
     - 91.98
   * - ``clk``, ``rst_n``
     - 2
     - 2, 0
     - Metal3
     - 0.84
     - 100.38
     - 101.22
   * - ``cfg_*``, ``tb_time[14:0]``
     - 90
     - 57, 33
     - Metal3
     - 0.84
     - 108.36
     - 183.12
   * - ``scan_en``, ``scan_in[2:0]``, ``scan_out[2:0]``, ``test_mode``
     - 8
     - 5, 3
     - Metal3
     - 0.84
     - 189.84
     - 195.72
   * - ``deq_*``, ``dsc_*``
     - 69
     - 16, 53
     - Metal3
     - 0.84
     - 292.74
     - 349.86

Clock pins
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock pin
     - Enters at (um)
     - ``func``
     - ``shift``
   * - ``clk`` of ``rlu_top``
     - east edge, 1270.08, at mid-height between the dequeue and discard
       pins of ``u_quad2`` and ``u_quad1``
     - 8.503 ns (117.6 MHz)
     - 40 ns (25 MHz)
   * - ``axi_clk`` of ``rlu_top``
     - east edge, 1270.92, beside ``clk``
     - 17.006 ns
     - 40 ns
   * - ``clk`` of ``rlu_quad``
     - east edge, 100.38 in the R0 view, beside ``rst_n`` at 101.22
     - 8.503 ns
     - 40 ns

You make ``axi_clk`` from ``clk`` by dividing it by two, with coincident
rising edges at the pins, as for the released block (section Clocks). The
uncertainty is again 0.25 ns for setup and 0.05 ns for hold. The two pins
stand 0.84 um apart at mid-height of the east edge, so that one branch of
the chip's clock tree can reach both with the same delay. Both trees are
built inside the block, and their cells and mean latencies are given in
*Clock structure as built*, section Compact top.

Budgets
~~~~~~~

The derivative takes the released block's budgets. Every minimum is 0.0 ns,
each input is driven by ``sg13g2_buf_4``, and each output carries 10 fF.
At the top, the clock pins, the reset pins and ``test_mode`` carry the
driver and the load but no budget.

.. list-table:: Compact top ports, outside share (ns)
   :header-rows: 1

   * - Ports
     - Clock
     - Input
     - Output
   * - ``hdr<q>_*``
     - ``clk``
     - 3.4
     - 3.4
   * - ``deq<q>_*``, ``dsc<q>_*``
     - ``clk``
     - 3.8
     - 3.8
   * - ``rbus_in``, ``rbus_out``
     - ``clk``
     - 4.3
     - 4.3
   * - ``s_axi_*``
     - ``axi_clk``
     - 7.7
     - 7.7
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - 4.0
     - 4.0

The header, dequeue, discard, read bus and AXI4-Lite ports keep the same
budgets in mode ``shift``. The scan ports and the reset pins are
constrained as in the released top (sections Port budgets and Resets).

.. list-table:: Compact partition ports, outside share at least (ns)
   :header-rows: 1

   * - Ports
     - Input
     - Output
   * - ``lkq*``
     - 5.8
     - 7.1
   * - ``lkr*``
     - 5.0
     - 5.0
   * - ``hdr*``
     - 4.5
     - 4.0
   * - ``deq*``, ``dsc*``
     - 6.0
     - 6.0
   * - ``tb_time*``, ``cfg*``, ``rst_n``
     - 5.0
     - 5.0
   * - ``scan_*``
     - 4.0
     - 4.0

The partition's budgets hold for all four placements of ``rlu_quad`` in
the compact top.

Hand-off set
~~~~~~~~~~~~

``make handoff`` writes the derivative's views under
``build/handoff/compact``, with a folder for ``rlu_quad`` and one for
``rlu_top`` that hold the files of section Hand-off views, and
``make handoff-compact`` writes this set alone. Both levels are read from their
own final databases in ``build/compact``, and the scripts run with the
compact levels' settings. The partition's abstract and timing views are
copies of those that the compact top was built with and that its sign-off
reads, and the top's timing views time the partitions by them. The top's
GDS has the compact partition merged in. The constraint files are written
and checked against the project's constraints as in the other sets.

Checks left to the chip
-----------------------

Both levels pass the sign-off's DRC, LVS and antenna checks, and the kit's
antenna deck in a stricter form (``make antenna-strict``) found no marker on
the top's GDS of release 1.4. The density rules were not run (the sign-off reports ``density was
not checked``). The block carries filler cells and no metal fill, and eight
layers of the partition are below their global minimum, as measured in
*Youngberry-RLU verification*, section Checks that are not run. The chip's
fill must bring each layer over and around the block into the kit's window.

.. list-table::
   :header-rows: 1

   * - Layer
     - Rules
     - Density
   * - Activ
     - AFil.g, AFil.g1
     - 35% to 55% over the chip
   * - Activ
     - AFil.g2, AFil.g3
     - 25% to 65% in any 800 x 800 um window
   * - GatPoly
     - GFil.g
     - at least 15%
   * - Metal1 to Metal5
     - Mn.j, Mn.k
     - 35% to 60%
   * - TopMetal1, TopMetal2
     - TM1.c, TM1.d, TM2.c, TM2.d
     - 25% to 70%

These checks are left to the chip as well:

* The antenna deck in its stricter form on the chip's GDS, in which a diode
  protects a net only where the net's own metal reaches it. A net that
  crosses the block's edge is finished by your wires, so only the chip's GDS
  shows its whole antenna.
* Electromigration, dynamic IR drop and crosstalk, which are not judged at
  block level.
* Test pattern generation and fault coverage. The chains are traced and
  shifted through, and no patterns are made.

Rebuilding the views
--------------------

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make``
     - Both levels of the frozen design from the RTL to GDS, with the
       partition's views.
   * - ``make signoff``
     - The same, the ECO and the metal-only change, then sign-off of both
       levels of all three, the project's own checks and the hand-off
       views.
   * - ``make eco``
     - The ECO partition from the frozen partition's routed database, its
       views, the top's GDS with the new partition, and the ECO's checks.
   * - ``make metal``
     - The synthesized netlist of the RTL with both patches, for
       sign-off's equivalence, and the metal-only change from the ECO
       partition's final database, its views, the top's GDS with the edited
       partition, the scan check and the spare-cell count.
   * - ``make drc-extra``
     - Sign-off's DRC with the kit's extra rules, which a release leaves out
       on a design of over 10,000 cells, on every configuration's layout.
   * - ``make handoff-frozen``
     - The hand-off views of the frozen design, from its final databases.
   * - ``make handoff-eco``
     - The hand-off views of the ECO, from its final databases.
   * - ``make handoff-metal``
     - The hand-off views of the metal-only change, from its final
       databases.
   * - ``make compact``
     - Both levels of the compact derivative from the RTL with both patches
       to GDS, with the compact partition's views.
   * - ``make handoff-compact``
     - The hand-off views of the compact derivative, from its final
       databases.
   * - ``make handoff``
     - Every set and the list of files.
   * - ``make handoff-sdc-fault``
     - Shows the check of the written constraints failing on a copy that
       lacks one output delay and on one that sources a script.

The hand-off rules read the final databases without rebuilding them, and
they stop if one is missing, so build the frozen design, the ECO, the
metal-only change and the compact derivative first.
