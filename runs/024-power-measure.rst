024: power breakdown of release 1.3
===================================

Release 1.3's workload power at 117.6 MHz was 11.75 mW for the metal-only
partition and 72.01 mW for the top with its four partitions, 6% above
release 1.2, and no figure said where it went. ``make power-breakdown
POWER_RUN=024`` was run on the sign-off folders of ``rlu_quad_metal`` and
``rlu_top_metal`` from run 023, the release run of commit 3138f24. It splits
sign-off's power table by sign-off's groups, by unit, by register kind, by
clock tree and by SRAM, and takes the clock-pin share of every register and
clock gate from a second power calculation on the same layout, parasitics
and activity with every other pin of those cells held still. The generated
tables are in the run 024 power page (``runs/024-power.rst``). The lines of
each configuration add up to sign-off's total to within 0.01 mW.

Where the power goes
--------------------

.. list-table::
   :header-rows: 1

   * - Line
     - Partition (mW)
     - Top's own cells and SRAMs (mW)
   * - Total, as signed off
     - 11.751
     - 25.008 (72.013 with the four partitions)
   * - Register clock pins, free-running
     - 3.049 (689 registers)
     - 3.477 (1,071 registers, 864 of them the read bus stations)
   * - Register clock pins, gated
     - 0.344 (2,122 registers)
     - 0.274 (420 registers)
   * - Clock tree buffers above and below the gates
     - 2.325
     - 2.906
   * - Clock delay buffers
     - 0.307 (54 for the link SRAM's read-data offset)
     - 0.124 (5 at the partitions' clock pins, 11 on ``axi_clk``)
   * - Clock gates
     - 0.235 (115)
     - 0.043 (16)
   * - Register data and output power
     - 1.892
     - 8.531, of which the stations 7.6
   * - SRAMs
     - 2.567 (link 2.008, timestamp 0.559)
     - 1.659 (level-0 0.629 and 0.614, level-1 0.101 to 0.107)
   * - Combinational logic, repair and port buffers
     - 1.032
     - 7.994, of which 6.83 repair buffers, most of them the read bus's
       repeaters

The largest line in the partition is the clock pins of registers that take
every clock edge: 689 registers draw 3.05 mW there, 4.4 uW each, against
0.34 mW for the 2,122 gated ones. Among them are the SRAM wrappers' 80 read
data registers, which load the macro's output in every cycle although a
read comes in a third of them, the register block's six 16-bit event
counters and its response data, the 16 queues' busy, met, stopped, expired
and parity bits, the status unit's reported states, the free list's
pointers and the dequeue unit's stage fields. Each of those loads new data
only on an event. The clock tree above the gates (2.13 mW) serves those
free-running registers too.

At the top, the three read bus stations draw 10.3 mW. Their 864 registers
load new data in nearly every cycle, since the workload's bus data changes
each bit with a probability of one half a cycle, so a gate would save
nothing, and the repeaters of the 288 wires down the 2.8 mm spine switch with
them. The stations' logic is the buffer team's and stays as it is. The top's
own gain is therefore small (its SRAM read data, 96 registers), and the
partitions must carry the target: with the top's own 25.0 mW, the four
partitions may draw at most 39.8 mW, 9.95 mW each, for 64.8 mW at the top.

SRAM accesses against the function's need
-----------------------------------------

.. list-table::
   :header-rows: 1

   * - SRAM
     - Accesses per cycle (writes, reads)
     - Needed by the function
   * - Link SRAM, each partition
     - 0.475 (0.262, 0.214)
     - Three per packet in steady traffic (two writes at the enqueue, a
       read at the dequeue), one fewer into an empty queue, plus the free
       list's appends and refills. At 0.172 accepted headers per cycle in
       each partition that is up to 0.52 a cycle.
   * - Timestamp SRAM, each partition
     - 0.251 (0.171, 0.080)
     - One write per accepted header (0.172), and the scanner's and the
       sweep's reads.
   * - Level-0 copies
     - about 0.36 each
     - One read per lookup, shared by the two copies (0.343 each), and the
       table writes.
   * - Level-1 banks
     - about 0.04 each
     - One read per lookup whose level-0 entry points into a table.

Every macro is enabled only in cycles with a read or a write, so the chip
enables already follow the function. The scanner reads 0.080 timestamps a
cycle. A head's age can pass its time-to-live only at a tick (once per 128
cycles), at a head change or at a write of ``TTL<p>``, so a scanner that
read a head only after one of those would need at most 16 reads a tick plus
one per head change. In this workload head changes alone come at about 0.26
a cycle per partition, above the scanner's present rate, because the
scanner reads each queue at most once a round. The saving is bounded by the
reads themselves, about 0.2 mW per partition, and the aging unit is the one
that the ECO and the metal-only change rewrite, so it was not changed.

The power calculation treats an SRAM's enable, write and read pins as
independent signals when it weighs the macro's per-state energies. The
wrappers drive ``A_REN`` as the inverse of the write strobe, so it is high
in idle cycles. Driving it only on reads would cut the macro's idle energy
(0.32 pJ a cycle), but the calculation would then also credit a drop of
about two thirds of the link SRAM's read and write energy that the macro
would not give, so that change was not made.

Energy per lookup
-----------------

The workload made 19,295 lookups in 28,107 cycles (239.0 us). The top with
its partitions used 17,211 nJ, 0.892 nJ per lookup. The partition's own
figure is 2,809 nJ, 0.146 nJ per lookup of the whole run.

Fixes chosen, largest first
---------------------------

#. Clock gates in front of registers that load only on an event: the SRAM
   read data (both levels), the partition's counters, status bits, status
   events, free-list pointers and removal stages. It answers the
   free-running register clock pins (3.05 mW a partition) and the tree
   above the gates, and, for the link SRAM's read data, the delay buffers
   of the read-data offset, which then sit behind the gate.
#. Nothing for the read bus stations, whose data changes in nearly every
   cycle, and nothing for the SRAM enables, which follow the function.

The gain of the first fix was measured after routing (run 025) before any
other was considered, and met both targets with margin, so no second fix
was made.
