Youngberry-RLU design review
============================

The plan was reviewed by reading it against the requirements alone, working
concrete cases through it and recomputing its budgets. Each row gives the
failing case, its severity, the fix made to the plan or the reason for none,
and the testbench run or flow check that covers it. Rows R1 to R12 come from
the first reading. Rows S1 to S5 come from a second reading of the revised
plan. Rows F1 to F6 are faults found while the design was built. Rows E1 to E6
come from a reading of the ECO change (maintenance packets are never aged)
against the requirements and the specification alone, before any ECO work, row
E7 from the ECO's testbench, and row E8 from the order of its runs. Row P1
is the placement miss that started the floorplan revision of release 1.1,
and rows P2 to P8 come from a reading of the revised floorplan against the
requirements alone, with its layouts (run 014). Rows M1 to M4 are the
findings of the review of release 1.1, and rows D1 and D2 come from a
reading of the metal-only change (doorbell packets are never aged) against
the requirements and the specification. Rows G1 to G5 come from a reading
of the 130 MHz grade's change to the clock structure and the port budgets,
and of the ECO's reset buffers, against the requirements and the
specification alone, with the layouts of that change. Rows C1 to C6 come
from a reading of release 1.4's clock gating against the requirements and
the specification alone. Rows Q1 and Q2 are the findings of the review of
release 1.4 that the compact derivative closes, rows F7 to F9 are faults met
while the derivative was built, and rows K1 to K4 come from a reading of the
derivative's floorplan and clock changes against the requirements, the
specification and the change alone. The fixes
are described in *Youngberry-RLU specification* and, where they show at the
ports, in *Youngberry-RLU interface*.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 35 18

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two head operations on one queue overlap. With A alone in a queue, a
       dequeue reads A, the enqueue of B rewrites A's next pointer in the
       following cycle, and the dequeue then commits the old next pointer, so
       B is lost. Two dequeues one cycle apart, or a dequeue and a purge, both
       remove A and free it twice.
     - serious
     - Enqueues, dequeues and purges commit in order in one queue-state
       stage. A queue is busy from its head read to the commit. Removing the
       last entry empties the queue by its count, and an enqueue that meets
       this removal makes the new descriptor head and tail. A purge names the
       descriptor it checked and is dropped when the head has changed. A read
       waits for an earlier write to the same address.
     - ``+test=queues`` (one-entry queue with enqueue and dequeue in adjacent
       cycles, back-to-back dequeues, dequeue against purge), and the check at
       the end of each run that each descriptor has one owner.
   * - R2
     - Nothing on the east ports tells the output scheduler which queues hold
       packets. Polling the 16 queues serves each one 0.0625 times per cycle
       while up to 0.1125 packets per cycle arrive in it, so the descriptors
       run out and the quad refuses all headers. The reply to a command for
       an empty queue is not defined.
     - serious
     - Status events on ``deq_stat_*`` report each change of a queue between
       empty and non-empty, and an empty queue is answered with status 1.
     - ``+test=queues``
   * - R3
     - With the core in reset alone, the AXI4-Lite slave accepts a write that
       the core drops, and BVALID never comes. With the slave in reset alone,
       the data of a read issued before the reset is returned for a new read.
     - serious
     - The slave holds its ready outputs low while either reset is in
       effect. The core reset reaches the core one ``clk`` cycle after the
       ``axi_clk`` edge at which the readies fall. A transfer accepted before
       the core reset is answered with SLVERR. The
       core drops the response of any request from before an AXI reset.
     - ``+test=core_reset`` and ``+test=axi_reset`` (each reset alone during
       a write and a read, and an access in the first cycle after it ends),
       ``+test=reset_handshakes`` (no handshake at an edge at which the
       core is in reset)
   * - R4
     - After the ECO a maintenance-type head is never purged. Because only
       heads are checked, the packets behind it are not aged while it stays,
       and their 15-bit ages can wrap.
     - serious
     - The scanner decides a purge from one term on the head's decoded link
       entry, so the ECO changes that term alone. The specification states
       that an exempt head holds the aging of its queue, and the timestamp
       sweep (S4) keeps the ages behind it from wrapping.
     - ``+test=aging`` and ``+test=sweep``
   * - R5
     - With the partitions flush against the west die edge there is no room
       for the 256 header port buffers and antenna cells that sign-off and
       the kit require.
     - serious
     - A 20 um strip of top rows runs along the west edge, and the column
       moves east inside the same outline.
     - Floorplan check script (port buffers in the strip, header pins on the
       west edge)
   * - R6
     - The request and grant budgets add up to more than a period. The
       partition may launch ``lkq_*`` at 1.75 ns, the top needs 4.4 ns, and
       the partition uses 2.5 ns after ``lkq_ready``, which is 8.65 ns against
       8.503 ns.
     - serious
     - ``lkq_*`` outputs get 7.0 ns outside and ``lkq_ready`` 6.3 ns outside.
       The memory-enable setup of up to 0.97 ns is counted in the request
       path, which then totals 6.7 ns. Row G1 re-derives both for the
       130 MHz grade.
     - Partition sign-off with these budgets, runs 011 and 012 (setup
       +0.651 ns at the slow corner, worst at ``lkq_ready``), and flat timing
       of the request loop from ``u_quad0`` and ``u_quad3`` to the arbiter
       and back, runs 011 and 012 (``make flat-timing``, slow corner: +2.042
       and +2.130 ns through ``lkq_valid``, +2.000 and +1.981 ns through
       ``lkq_ready``)
   * - R7
     - Table accesses stall both lanes without limit. At one AXI4-Lite write
       every two core cycles only 1.0 lookups per cycle remain.
     - moderate
     - The register block starts at most one table access in 32 cycles,
       which leaves 1.94 lookups per cycle.
     - ``+test=workload``, with table writes at that rate and at least 1.8
       lookups per cycle
   * - R8
     - With a large time-to-live, or while the discard port has no credit,
       an expired head's age wraps back to young and the stale packet is
       forwarded. A time-to-live of 2^15 - 1 expires nothing.
     - moderate
     - A sticky expired bit per queue is set on the first visit that finds
       the head expired and cleared when the head changes. The scanner goes
       on visiting while a purge waits. A time-to-live is at most 2^14 - 1.
     - ``+test=aging`` (credits withheld across the wrap, largest
       time-to-live) and ``+test=sweep``
   * - R9
     - The dequeue and discard budgets (5.0 ns at the partition, 3.8 ns at
       the top port) leave 1.2 ns for a 0.95 mm spine crossing and a port
       buffer.
     - moderate
     - The partition's ``deq_*`` and ``dsc_*`` budgets are raised to 6.0 ns
       outside, which gives the crossing 2.2 ns.
     - Partition and top sign-off with these budgets, runs 011 and 012, and
       flat timing of the dequeue and discard port paths of ``u_quad1`` and
       ``u_quad2``, run 012 (``make flat-timing``: setup +2.501 ns at the
       slow corner, hold +0.102 ns at the fast corner, both at ``u_quad2``)
   * - R10
     - The link SRAM's data pins need 1.03 ns of hold at the slow corner and
       0.40 ns at the fast one, more than the 0.85 ns and 0.34 ns of the
       address pins that the plan used.
     - moderate
     - The figures are corrected, the bit-mask pins are tied high, and about
       64 hold delay cells per partition are budgeted.
     - Partition sign-off's hold at the slow, typical and fast corners,
       runs 011 and 012 (+0.269, +0.150 and +0.076 ns), and flat timing's
       hold into the data and address pins of every link SRAM, run 012
       (+0.379 ns slow, +0.153 ns fast)
   * - R11
     - The first partition outline (1.32 by 0.66 mm) gives 51% utilization
       when the die is taken as the core.
     - minor
     - The 53% estimate applies to the core, 1.30 by 0.65 mm, and the die
       adds the core margin.
     - Floorplan check script (utilization after global placement)
   * - R12
     - A table read through one lane sees one level-0 copy. A bad word in
       the other copy stays hidden from software while that copy's lane
       discards the flow.
     - minor
     - A level-0 read returns both copies with a parity flag each, and the
       decode stage records the address and copy of the first parity error.
     - ``+test=tables`` and ``+test=errors`` (one copy corrupted through
       error injection, looked up on both lanes, read back, error record
       checked)
   * - S1
     - The scanner's read of a head, counted as a removal, either leaves a
       queue busy for good when its purge is refused (after the ECO, a lone
       maintenance head) or loses a packet enqueued during the read. Not
       counted, it lets a purge that waited for a credit commit a stale next
       pointer.
     - serious
     - The scanner's read only inspects the entry and does not set the busy
       bit. When the purge term is true, a credit is held and the expired bit
       is still set, the purge starts like a dequeue, with a new head read
       under the busy bit.
     - ``+test=queues`` and ``+test=aging``
   * - S2
     - Freeing a descriptor at its dequeue lets a new header take it while the
       egress port still reads the old packet. A 276-byte packet is nine
       256-bit words and takes about 104 cycles at line rate.
     - serious
     - The output scheduler reports on ``deq_done_valid`` and
       ``deq_done_desc[8:0]`` when a packet has been read, and only then does
       its descriptor return to the free list.
     - ``+test=deq_done``
   * - S3
     - A reset asserted asynchronously in one domain corrupts the other. When
       ``axi_rst_n`` falls just before a ``clk`` edge, the AXI request
       registers clear while the core samples them, and the core can see
       valid with part of the address or data cleared and write a wrong table
       entry with good parity. ``rst_n`` can upset the running slave in the
       same way.
     - serious
     - Both reset synchronizers synchronize the assertion as well as the
       release, and the registers that feed the other reset domain are reset
       through their D inputs.
     - ``+test=core_reset`` and ``+test=axi_reset``, and sign-off's
       crossings check at the top (runs 005)
   * - S4
     - Packets held behind an exempt head, or behind a purge waiting for
       discard credits, can wait longer than 2^15 ticks. Their 15-bit ages
       then wrap and read young.
     - moderate
     - Every 4096 ticks the scanner sweeps all 512 timestamps and rewrites
       each age above 2^14 as exactly 2^14. The rewrite is dropped if header
       capture writes the same descriptor in the meantime.
     - ``+test=sweep``
   * - S5
     - An uncorrectable link entry has no defined outcome. Committing its
       next pointer cross-links two queues and frees descriptors twice, and
       stopping the unit hangs the output scheduler.
     - serious
     - A next pointer is not taken from an uncorrectable word. The queue or
       the free list stops, its commands are answered with status 3 and it
       is recorded in ``QSTOP``. A core reset recovers its descriptors. A
       header that hits a stopped queue is discarded with reason 4, so the
       stopped queue gains at most one descriptor after its stop and the
       quad's other queues keep their descriptors.
     - ``+test=errors``, ``+test=stopped_queue``
   * - F1
     - The first placement stepped the partitions down by whole rows and
       rounded the channel up, to 41.58 um against the 40 um limit, and the
       floorplan check did not measure channels.
     - moderate
     - The step now rounds the channel down (37.80 um), and the floorplan
       check holds channel widths and outline ratios.
     - ``make check-floorplan`` (runs 002, 003)
   * - F2
     - Only the partition's core was 2:1, so its die was 1311.84 by 669.06 um
       (1.96:1).
     - minor
     - The die is made exactly 2:1 and the core fitted inside it.
     - ``make check-floorplan``
   * - F3
     - An armed timestamp injection could be used by a sweep rewrite of a
       free or waiting descriptor, where the interface says it lands on the
       next header, so that packet was later discarded for a reason that the
       test did not expect.
     - minor
     - Only header capture's timestamp write takes the injection.
     - ``+test=errors`` covers the injection; no run yet arms it across a
       sweep (listed under the bench's weaknesses)
   * - F4
     - The bench required the scan outputs to be low, which holds for the
       RTL but not for the layout, where each follows the last flop of its
       chain. Every gate-level run failed.
     - minor
     - The bench requires only a known value.
     - Sign-off's gate-level and power checks (run 005)
   * - F5
     - A port budget counts from the mean clock arrival at one level's own
       registers. A flat session over both levels averages the partitions'
       registers in too, so a flat run can show a port path failing that the
       level's own sign-off passes (``rbus_in`` to station 1, -41 ps of hold
       at the fast corner).
     - minor
     - The flat check judges paths between registers and macros of either
       level, with the skew between the levels' clock arrivals held to
       300 ps, and each level's sign-off judges its port paths.
     - ``make flat-timing`` (run 005)
   * - F6
     - In simulation with the reset low from time zero, a register behind a
       closed clock gate sees no reset edge and keeps a random value. In
       silicon the asynchronous reset acts on its level.
     - minor
     - The top holds its clock gates open during reset. The bench raises
       both reset pins before asserting them. The partition's gates are not
       changed.
     - Sign-off's gate-level runs from random starts (run 005)
   * - E1
     - With the purge term alone, a refused maintenance head is inspected on
       every visit. The next queue in the scanner's order is visited one
       cycle after that inspection starts, always finds it in progress and is
       never inspected: with M alone in queue 0 and an expired P alone in
       queue 1, P is never purged. Four parked heads (queues 0, 4, 8, 12)
       stop every purge of the quad.
     - serious
     - An exempt bit per queue, set when a correctable type-8 head is refused
       and cleared when the head changes or by a core reset. The scanner does
       not inspect a marked, exempt queue.
     - ``+test=maintenance`` on the ECO's RTL and netlists
   * - E2
     - Repeated inspections of a parked head were missing from the link SRAM
       budget: four parked heads cost 0.25 port-cycles per cycle.
     - minor
     - The exempt bit limits the cost to one read for each maintenance head,
       and Link SRAM ports says so.
     - ``+test=maint_traffic`` (lookup rate with parked heads)
   * - E3
     - "Route discards wait while a purge is being decided" could be read as
       the whole inspection, and with parked heads route discards would then
       wait for good and stop header capture.
     - moderate
     - A route discard waits only in the cycle that evaluates the purge term
       and while a purge is in the slot.
     - ``+test=maint_traffic`` (route misses with parked heads)
   * - E4
     - A maintenance head that is never dequeued holds its queue for good.
       The packets behind it are never purged, the descriptors run out and
       header capture refuses on all four ports.
     - moderate
     - None in the design: only aging the head would remove the packets
       behind it, which the requirement forbids. The specification and the
       integration notes state that the output scheduler must serve
       maintenance heads.
     - ``+test=maintenance`` (packets behind a parked head purged once it is
       dequeued)
   * - E5
     - The specification did not say how a timestamp parity error on a
       maintenance head is reported, since it is never purged.
     - minor
     - It is counted in ``ERR_STAT`` bits 31:16 when the head is marked, as
       before, and the head is not purged.
     - ``+test=maint_errors``
   * - E6
     - The term's type was not said to be the corrected one. ``ERR_INJ`` =
       0x1F flips the column of the type's top bit, so the decoder turns type
       0 into 8 and 8 into 0, which the specification did not describe.
     - minor
     - The term uses the corrected word, once for each inspection. The ECO
       section gives the effect of the 0x1F injection.
     - ``+test=maint_errors``
   * - E7
     - The frozen design has E1's fault for an uncorrectable head of any
       type: it is inspected on every visit until a dequeue stops its queue,
       and the expired head of the queue visited next is not purged
       meanwhile.
     - moderate
     - The ECO's exempt bit is set for every refused head, uncorrectable ones
       included.
     - ``+test=maint_errors`` on the ECO's RTL and netlists
   * - E8
     - The ECO's three runs passed in one simulation only with
       ``maint_traffic`` first. The bench set its stimulus settings once at
       the start of a simulation, and a power-up reset did not restore them.
       ``maint_errors`` ends its traffic at a header rate of 30%, so the
       parked-head workload that followed it offered headers in about 0.3
       of its cycles at each quad and measured 1.19 lookups per cycle, four
       times 0.3, against the 1.8 required. The design accepted every header
       offered, and the model was right.
     - moderate
     - Every power-up reset restores all stimulus settings with the same
       task that sets them at the start, empties the bench's queues, done
       lists, credits and per-quad arrays, and resets the model, while the
       core is held in reset. The workload requires each quad to offer a
       header in at least 98% of its window's cycles. A run can be a
       comma-separated list of runs.
     - The ECO's sign-off chain, in which all six orders of the three runs
       stand as three runs in a row, and the chains ``queues,deq_done``,
       ``core_reset,axi_reset`` and ``link_reset,stamp_reset`` in both
       benches. The offered-load check fails on a bench without the restore
       (0.313 to 0.322 offered, 1.275 lookups per cycle).
   * - P1
     - The plan put the aging scanner beside the timestamp SRAM, but no
       region held it there. Global placement left 59 of its 108 registers
       below the link SRAM, and the ECO's 92 cells stood 918 um from the
       timestamp SRAM (releases 1.0 and 1.0.1), against the requirements'
       placement of the change beside it.
     - serious
     - The floorplan holds the scanner, the timestamp SRAM's read registers
       and the gates that serve only them in a region of two boxes beside
       the timestamp SRAM. The ECO's edit puts every new cell into the
       region. A one-box region under the SRAM left the ECO's centroid 97 um
       from it (run 013), so the region also takes a strip of the notch.
     - ``make check-floorplan`` and its fault target, ``make
       placement-facts`` (centroid 64 um and farthest cell 87 um, limits 100
       and 200), runs 013, 014 and 015
   * - P2
     - The rule that put each later cell serving only the scanner into the
       region took the 15 ``tb_time`` port buffers 1.3 mm from their pins.
       Each pin then drove about 1.35 mm of wire, 0.148 to 0.213 pF in the
       timing view, against at most 0.014 pF at every other input, in all
       four placements.
     - serious
     - A later cell joins the region only when a member drives it and it
       drives only members or the timestamp SRAM. Port buffers, clock
       buffers, don't-touch cells and gates with a port input never join.
     - ``make check-floorplan`` (no gate between the group's cells outside
       it), the legalization moves in the stage logs (at most 83.8 um in
       run 015, against 1,305.8 um), sign-off of both levels (run 015)
   * - P3
     - The same rule moved the ECO timing stage's eight slew buffers up to
       902 um into the region, away from the long nets that they split.
       Their inputs' slews reached 1.53 to 1.89 ns.
     - serious
     - As P2: a buffer on a net from outside keeps its place. The ECO of
       run 015 needs no slew buffer.
     - Sign-off of the ECO partition's slew and load (run 015)
   * - P4
     - The region was sized for the floorplan's cells alone, at 50%. With
       the spare island, the buffers that joined later and the ECO it
       reached 59.9% in the frozen layout and 67.4% with the ECO.
     - moderate
     - The region is sized at 45%, and the specification gives its
       utilization at each stage (43.6% at the floorplan, 48.1% routed,
       54.8% with the ECO in run 015).
     - ``make check-floorplan`` (utilization), run 015
   * - P5
     - The text put the slack of the scanner's paths to the link SRAM down
       to short setup times at the address and enable pins. The worst path
       starts at the purge slot and ends at the write data ``B_DIN[4]``,
       whose setup time is 0.77 ns, and the ECO's figures were not given.
     - moderate
     - The specification names the paths, their endpoints and both
       layouts' figures.
     - ``make placement-facts``, run 015
   * - P6
     - The power grid section described horizontal Metal5 straps across the
       partition. The grid has Metal5 straps only over the SRAMs, and the
       logic's rails join TopMetal1 directly.
     - moderate
     - The section describes the built grid.
     - Sign-off's grid and IR drop checks of the partition
   * - P7
     - In the ECO of run 014, the five registers behind the inspection's
       clock gate arrived last (skew 0.299 ns at the slow corner), and the
       gate's input net, a leaf of the tree, was 1,223 um long. The flow's
       fast-corner hold slack was 0.001 ns.
     - moderate
     - With the narrower rule of P2 no clock buffer joins the region. The
       ECO's registers then stood up to 106 um from the unbuffered gate,
       and sign-off's clock check failed on a slew of 156 ps against 150
       at their clock pins. The ECO's edit now starts a new register behind
       a clock gate at the gate. The ECO of run 015 has a skew of 0.176 ns
       and a hold slack of 0.055 ns in the flow's final report.
     - Sign-off's clock check of the ECO partition (run 015)
   * - P8
     - Text faults: the scanner island's stated place lay inside the SRAM,
       the registers' split between the boxes was wrong, distances were not
       named Manhattan, and the generated tables counted the spare island
       among the region's cells.
     - minor
     - The island starts at the nearest point of the region, and the text,
       the splits and the generated tables were corrected.
     - ``make placement-facts``, run 015
   * - M1
     - The ECO partition's worst setup slack, +0.383 ns at the slow corner
       (run 017), is 0.2 ns below the frozen partition's +0.582 ns, and no
       document named its path. It is the recovery check of
       ``u_aging.slot_desc[0]`` from ``rst_n``, which has an input delay of
       5.0 ns. The reset enters at the east edge at (1360.4, 101.2) um and
       crosses the partition through eight buffers: ``rebuffer1987`` at
       (1088.6, 117.2), ``rebuffer2074`` and ``rebuffer1757`` near (676,
       183), ``rebuffer2030`` and ``rebuffer2040`` at x = 496 um from y =
       212 to 306 um, ``rebuffer2125`` at (489.6, 483.8), and
       ``rebuffer2013`` and ``rebuffer2011`` near (342, 507 to 541). The
       last buffer drives ``fanout2873``, an ``sg13g2_buf_1`` at (335.5,
       533.0) in the scanner region. The ECO's edit joined the resets of
       five of its sixteen exempt registers to that buffer's net, which drove
       three slot registers before. It now drives eight pins spread from
       y = 499 to 605 um, with a slew of 0.471 ns and a delay of 0.501 ns,
       and the registers' recovery time grows with the slew. The same
       endpoint has +0.948 ns in the frozen partition.
     - moderate
     - None in the base layers of release 1.2, which were fixed. The
       metal-only change left the reset nets alone, and the worst setup path
       of ``rlu_quad_metal`` was the same, at +0.384 ns (run 019). In
       release 1.3, a base-layer revision, the ECO's edit gives its new
       registers buffers of their own (``eco_reset_buffer_*``, one for each
       group of at most eight, hung from the net that drives the nearest
       leaf buffer of the reset tree), so no frozen leaf takes a new load.
     - The worst-path table of run 019, and the recovery slacks of the
       slot and exempt registers in run 022
   * - M2
     - Since run 007 no run record gave the worst paths, only the worst
       slacks, so a path that became the worst, as in M1, went unnamed.
     - moderate
     - ``flow/scripts/worst_paths.py`` reads sign-off's timing facts of
       every configuration and writes its worst setup and hold path in each
       mode at each corner, and, where that path starts or ends at a port,
       the worst path between registers and macros. The release record
       carries the table.
     - Run 019
   * - M3
     - The kit's extra DRC rules, which the release bars leave out on a
       design of over 10,000 cells, had not been run on the partition's
       layout since run 010, so nothing showed that the layouts of release
       1.1 pass them. The top has under 10,000 cells of its own, so its
       release DRC runs all 862 rules, but with the partitions as black
       boxes; the partition's release DRC runs 590.
     - serious
     - ``make drc-extra`` runs sign-off's DRC alone, with the extra rules,
       on every configuration's layout, each in a folder of its own. Run 019
       records the markers of the frozen design, the ECO and the metal-only
       change at both levels.
     - ``make drc-extra``, run 019
   * - M4
     - The project's own ECO cell count repeated sign-off's ``frozen``
       figures against a looser base: 2% of 13,343 cells, spare cells
       included, which is 267, where the goal allows 263.
     - minor
     - The count is retired, and its list of the ECO's changed cells stays
       for the placement facts and the pictures. The metal-only change has
       no own copy of sign-off's base-layer, cell-count or equivalence
       checks. Continuous integration runs sign-off's function checks of
       the metal configurations, since the layout does not exist there.
     - Sign-off's ``frozen`` and ``goals`` checks
   * - D1
     - A doorbell is refused like a maintenance packet, so a queue whose
       refused packets stand one behind another is inspected once for each
       as it becomes the head. The purge delay's additions counted only
       maintenance heads, and the ``ERR_INJ`` 0x1F injection now also turns
       type 2 into a doorbell.
     - minor
     - The specification's Purge delay counts every refused head, of either
       type or uncorrectable, as one round each time one becomes the head,
       and its metal-only section gives the injection's outcome for types 2
       and 10.
     - ``+test=doorbell`` (0x1F injection on types 2 and 10, refused heads
       one behind another), ``+test=doorbell_traffic``
   * - D2
     - The change is possible in metal only if the spare cells can take it.
       The ECO's decode compares the corrected type with 8 in one NAND4, and
       type 10 differs from 8 only in bit 1.
     - minor
     - The edit drops bit 1 from the decode, with the scanner island's
       tie-high cell on the NAND4's B input, so no spare gate is used and
       every island keeps its gates and flops for a later change.
     - Sign-off of ``rlu_quad_metal`` (``equiv`` against the RTL with both
       patches, ``frozen``, ``goals``), ``make metal-spares``
   * - G1
     - The single set of lookup budgets (request outputs 6.3 ns outside,
       ``lkq_ready`` 5.8 ns outside) does not close the loop through the
       arbiter at 117.6 MHz. There the partition may put the request on its
       pin at 8.503 - 6.3 - 0.25 = 1.95 ns, 0.81 ns later than at 130 MHz,
       and with the top's share of 3.65 ns the grant would reach
       ``lkq_ready`` at 5.6 ns, 0.2 ns inside its budget on the layout's
       figures and over it on the plan's estimate of the round trip.
     - moderate
     - The request's outside share follows the period, so that the
       partition keeps 1.392 ns at either clock (7.1 ns outside at
       117.6 MHz, 6.3 ns at 130 MHz), and ``lkq_ready`` keeps 5.8 ns at
       both. A request launched at the limit then sees the grant at 4.8 ns.
     - Flat timing of both levels at both clocks, with each partition's
       request and grant arrivals, and partition sign-off at both clocks
       (run 022)
   * - G2
     - The specification claimed over 1 ns in hand on the lookup loop, a
       figure that left out the level-0 memory-enable setup and did not
       say whether 4.4 ns counted from the pin or from the clock edge.
     - minor
     - The Request path section measures the top's share from the request
       pin to the grant's loads, in each partition's own clock terms,
       counts the setup in the request path's table, and gives the margin
       against the budget (1.0 ns).
     - Flat timing's ``request_pin_*`` and ``grant_pin_*`` figures (run 022)
   * - G3
     - Several figures in the specification stayed at 117.6 MHz or
       disagreed with the change: the request path table and text, the
       partition shares of the other ports, the margin left after a link
       SRAM read, the cause of the clock offset (whose sum did not give the
       0.23 ns shortfall), the clock tables, and the partition skew, which
       the offset raises.
     - minor
     - The Budgets, Clocks and modes and Clock offsets sections give both
       grades, the offsets as measured on the routed layout, and the cause
       from run 020's path.
     - Run 022's figures
   * - G4
     - The ECO's reset buffers were described as one stage from the reset
       port, where they stand at the depth of a leaf buffer, about 13
       buffers from ``rst_n``. The specification's scanner region admits
       only cells driven by the region's members, and its ECO cell counts
       leave the buffers out.
     - minor
     - The edit's comment says that each buffer stands at the same depth
       as the leaf buffer beside it. The specification lists the reset
       buffers as the ECO's cells in the scanner region that the reset tree
       drives, and counts them.
     - ``make placement-facts`` and sign-off's ``frozen`` check of
       ``rlu_quad_eco`` (run 022)
   * - G5
     - A suspicion: the flow now builds the frozen partition with the
       grade's constraints, so ``make`` no longer rebuilds release 1.2's
       signed layouts, and the revision that the grade signs stands on new
       base layers, so it is not metal-only against release 1.2's masks.
     - minor
     - Release 1.3 is a base-layer revision: its frozen partition, ECO and
       metal-only change are all new layouts, the metal-only change is
       metal-only against release 1.3's ECO partition, and release 1.2
       rebuilds from its own commit with its six GDS digests.
     - Run 022 (release 1.2 rebuilt from commit 564290f)
   * - C1
     - ``cfg_req_valid`` and ``deq_done_valid`` drove the enables of the new
       gates on the request registers and the captured done descriptor
       straight from the ports, where the partition's port rule wants a
       register first. At 130 MHz the done report leaves 1.44 ns inside
       the partition, against about 1.37 ns that a gate's setup needed on
       the lookup ports.
     - major
     - Both groups take every clock edge again, as port captures.
     - Sign-off's ``slack`` and ``sdc`` checks of both grades (run 025)
   * - C2
     - The six SRAM wrappers at the top gated their read data with the
       read strobe alone, against the top's rule that every gate in front
       of registers with a reset value is open during reset. In a
       simulation whose reset starts low and never falls the read data
       stayed unknown until the first read.
     - minor
     - Each wrapper's gate opens in reset as well (``read | ~rst_n``). The
       reset then reaches those gates' enables in the partition too, which
       the specification's Clock gating section gives as the one exception
       to the port rule of row C1, at +0.32 ns at 130 MHz.
     - ``make check-xprop``, sign-off's ``gatesim`` and ``slack`` (run 025)
   * - C3
     - The specification named only the timestamp SRAM's read data
       registers as members of the scanner region, so the new read strobe
       register and its gate, and the SRAM's enable logic that feeds them,
       would fall out of it.
     - minor
     - The floorplan script's pattern (``u_stamp_sram.*``) already takes
       every register and gate of the wrapper, and the routed database
       holds the strobe register and the gate in the region. The
       specification now names the pattern.
     - ``make check-floorplan`` and the region's members in run 025's
       database
   * - C4
     - The specification said that users take the read word in the cycle
       after the read; a read granted in cycle 0 is used in cycle 2.
     - minor
     - The Memories section gives the cycle.
     - Review of the text
   * - C5
     - The specification said that every counter and status bit is
       gated, that pointers are not, and that the scanner has no gate,
       where several counts still run free, the list pointers are gated
       and the scanner's inspection has a gate.
     - minor
     - The Clock gating section lists what runs free.
     - Run 025's register table
   * - C6
     - The gating table named the request's register number a request
       number, and the interface did not say that ``cfg_rsp_rdata`` reads
       0 after reset.
     - minor
     - Both texts are corrected.
     - Review of the text
   * - Q1
     - The top's ``clk`` tree has 14 levels and 3.57 ns of latency at the
       slow corner (2.45 ns in release 1.3). ``axi_clk`` carries 21 delay
       buffers at its source and ``u_quad2``'s pin six, and the levels'
       means stand 0.219 ns apart at the fast corner. Every nanosecond of
       tree outside the common path is derated by 5%, and the top's reset
       path lost 0.13 ns with it.
     - major
     - The compact top closes it: both clock ports at mid-height of the
       east edge, ``sg13g2_buf_16`` at the root and on the trunk, at most
       four delay cells in series at any source or partition pin, chosen at
       both corners. ``clk`` reaches the top's registers at 2.10 ns, with 2
       delay cells at each pin and at ``axi_clk``'s source, and the levels
       stand 0.083 and 0.035 ns apart. The frozen top's figures stand beside
       them in the specification (Clock structure of the derivative).
     - ``make compact-clocks`` and ``make compact-clocks-fault``, flat
       timing (run 027)
   * - Q2
     - The top has no spare cells, so no metal-only fix can be made in its
       logic.
     - major
     - The compact top holds four islands with the partition's mix and
       ties, beside the lookup cluster, the arbiter, the register block and
       the timebase, 116 cells counted apart.
     - ``make check-floorplan-rlu_top_compact``, ``make compact-spares``,
       ``make compact-cells`` (run 027)
   * - F7
     - The frozen top's lookup cluster, two rows of three SRAMs, does not
       fit beside the compact column: its rows reach 1,960.80 um, into the
       read-bus corridor at 1,882.32 um.
     - major
     - Three rows of two SRAMs, the level-0 copies in the middle row facing
       banks 0 and 1 across the channel with the arbiter, banks 2 and 3 in
       the south row, a 40 um gap between the two SRAMs of each row for the
       lanes' wires.
     - The floorplan script's own stop, global route (no overflow), sign-off
       (run 027)
   * - F8
     - ``scan_in[1]`` of the compact top met its first flop directly over a
       1.3 mm wire: placement's repair had put a buffer on the wire, the tree
       stage took it for the port's buffer, and a later repair removed it.
       Sign-off's ``electrical`` check failed.
     - major
     - The compact top keeps such a buffer as the port's (don't-touch). The
       frozen levels keep their flow, since they pass.
     - Sign-off ``electrical`` (run 027)
   * - F9
     - The new measure of the request path in flat timing found no path in
       shift mode, where scan holds the request registers, and stopped
       every shift-mode run.
     - minor
     - The request path is measured in function mode only.
     - ``make flat-timing``, all four modes and corners (run 027)
   * - K1
     - The partitions were balanced on slow-corner arrivals alone, with
       the longest delay cell first. Delay cells and the partition's tree
       speed up more than the top's tree from the slow to the fast corner,
       about 0.04 ns a cell, so a balanced slow corner left the fast corner
       0.072 ns apart, and a pin with four cells could pass 0.10 ns.
     - medium
     - Each cell is now the one that leaves the smaller error at the worse
       corner, the final balance is made after the global route's repairs
       against the routed growth of the top's tree at both corners, and a
       full chain that leaves a corner early by more than 0.05 ns stops the
       flow.
     - ``make compact-clocks`` at both corners (run 027)
   * - K2
     - ``axi_clk`` entered 1,265 um from ``clk``, at the AXI4-Lite ports,
       so the chip's tree had to balance two far pins that the constraints
       take as coincident, and its registers were balanced to ``clk``'s
       global-route estimate without the routed growth, 0.135 ns early at
       the fast corner, with its chain at the limit.
     - medium
     - ``axi_clk`` enters beside ``clk`` at mid-height, its source is
       balanced at both corners with the same allowance as the partitions,
       and the clock report gives its registers against ``clk``'s (-0.049
       and -0.080 ns, 2 delay cells).
     - ``make compact-clocks``, sign-off ``slack`` with both clocks (run
       027)
   * - K3
     - The specification's clock table for the compact top held figures
       from before a rebuild, its port table put ``axi_clk`` at the wrong
       end of its group, and the partition's pin table put the scan ports
       north of the dequeue and discard pins, which the floorplan places
       last.
     - minor
     - The tables give the figures of the generated clock document and the
       pins as placed.
     - Review of the text against ``make compact-clocks`` and the DEF
   * - K4
     - The compact partition's outline is derived from the netlist at every
       build, and 0.9% more cell area would take a 153rd row and a die of
       722,450 um2, over the 720,000 um2 aim, without an error.
     - minor
     - The floorplan stops on a die over 720,000 um2.
     - ``make compact-outline-fault``
