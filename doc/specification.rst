Youngberry-RLU specification
============================

Youngberry-RLU is the route lookup and packet aging subsystem of a 16-port
radiation-tolerant Serial RapidIO switch. For each packet header it looks up
the output port from the destination ID, keeps the packet's descriptor in a
queue until the output scheduler takes it, and discards packets that have
waited longer than their time-to-live. It is built in IHP SG13G2 for a core
clock of 117.6 MHz, and a faster grade is closed at 130 MHz on the same
function, outline, pins and limits.

What you can see at the ports and registers, with the formats, handshakes
and ordering rules, is given in *Youngberry-RLU interface*. This
page gives the design behind those ports, its floorplan and clocking, and the
derivation of its sizes and budgets.

Design
------

The design has two levels. The top level, ``rlu_top``, places the hardened
partition ``rlu_quad`` four times, as ``u_quad0`` to ``u_quad3``. Each
partition serves one quad of four 2.5 Gb/s ingress ports. It captures their
headers, requests their lookups and keeps the descriptors of the quad's 512
buffered packets in queues. The top holds what the four quads share: the
route tables and the lookup pipeline, the arbiter, the timebase, the register
block with its AXI4-Lite slave, and the three stations of the packet buffer's
read bus.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Cells, placed (plan)
     - SRAMs
   * - Partition
     - ``rlu_quad``
     - ``u_quad0`` to ``u_quad3``
     - 13,200 each
     - 2 each (link, timestamp)
   * - Top
     - ``rlu_top``
     - 1
     - 9,700 of its own
     - 6 (two level-0 copies, four level-1 banks)

The whole design is planned at 62,500 cells and 14 SRAMs as placed. The
requirements gave about 70,000 cells, 14,000 per partition and 14,000 of the
top's own, as estimates until trial synthesis. The cell plan in the table
replaces them with the counts of the layout (see Cell counts).

The one sizing parameter is ``INFLIGHT``, the number of lookups that a
partition can have outstanding. The plan's default is 8, and any value from 4
to 12 is accepted. The RTL of ``rlu_quad`` sets it to 12, the top of that
range, which brings the partition nearest the estimate of 14,000 cells and
gives the highest of the measured lookup rates (see Throughput). It is not
overridden at instantiation, because the four instances are one hardened
block. The lookup queue holds ``INFLIGHT`` + 4 headers, so that headers wait
in it while their lookups are outstanding, and the 4-bit tag numbers its
entries.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - ``func``
     - ``shift``
   * - ``clk``
     - top port, south edge
     - 8.503 ns (117.6 MHz), 7.692 ns (130 MHz grade)
     - 40 ns (25 MHz)
   * - ``axi_clk``
     - top port, south edge, near the south-east corner
     - 17.006 ns, 15.384 ns (130 MHz grade)
     - 40 ns

The layouts are built with the 130 MHz grade's function-mode constraints
(``flow/sdc/*_130.func.sdc``, which set the period and then read the
117.6 MHz files), and they are signed at both clocks. Every port budget is
the same in nanoseconds at both clocks except the lookup request's, which
follows the period (see Budgets).

The generator outside divides ``clk`` by two to make ``axi_clk``. Each
rising edge of ``axi_clk`` coincides with a rising edge of ``clk`` at the
pins. Both clocks are defined on their ports with their rising edges at
time 0, and they are timed together. A path between them is an ordinary
synchronous path with one ``clk`` period for setup, checked for hold at the
common edge, and it is not a clock-domain crossing. The AXI4-Lite ports are
timed against ``axi_clk`` and the other data ports against ``clk``. The
partition has ``clk`` only.

There are two modes. In ``func`` you hold ``scan_en`` and ``test_mode`` low,
and in ``shift`` both high, and the constraints fix them by case analysis in
each mode. Setup is timed at the slow corner (1.08 V, 125 C) with 5% OCV, and
hold at the slow and the fast corner. The clock uncertainty is 0.25 ns for
setup and 0.05 ns for hold.

Resets
------

``rst_n`` resets the core and the four partitions, and ``axi_rst_n`` resets
the AXI4-Lite slave alone. Each pin goes through a two-stage synchronizer in
its clock domain, which synchronizes the assertion as well as the release
(``rlu_reset_sync`` for ``axi_rst_n``, and the first two stages of
``rlu_core_reset`` for ``rst_n``). A reset therefore reaches its logic just
after an edge of that domain's clock, and its recovery and removal are timed
like any other path. The ``rst_n`` synchronizer sits in the spine beside the
lookup cluster and drives the top's ``clk`` logic and the ``rst_n`` pins of
the four partitions. The ``axi_rst_n`` synchronizer sits beside the
AXI4-Lite slave.

The core reset has two more stages behind its synchronizer. A register on
``axi_clk`` samples the synchronized request, and a register on ``clk``
passes that register's output to the core one ``clk`` cycle later. The
slave's ready registers sample the synchronized request at the same
``axi_clk`` edge as the first of these stages, so they fall one ``clk`` cycle
before the core reset takes effect. A transfer can only be accepted at an
``axi_clk`` edge, and the readies are loaded one ``axi_clk`` cycle ahead, so
without these stages a reset that took effect between two ``axi_clk`` edges
would meet a ready loaded before it. The readies could instead be gated by
the core reset after their registers, but that path would start at a ``clk``
edge between two ``axi_clk`` edges and leave no time for the 7.7 ns output
budget at 130 MHz. The two stages delay the core reset by two or three
``clk`` cycles.

The slave and the core exchange register requests through registers that the
other side samples, and each side reads the other's synchronized reset as
data. The slave posts a request by toggling a one-bit request number, with the
write flag, address and data held in its registers. The core takes a request
when the number differs from the one that it took last, and answers by
copying that number into its response number, beside an error flag and the
read data. A request stays posted until its number comes back, and a response
stays until the next one, so each side can sample the other at its own edges
without missing a pulse.

The registers that the other domain samples are reset through their D inputs.
The slave's request number and write flag are cleared by the AXI reset. The
core's taken and response numbers are set to the slave's present request
number while either reset is asserted, which leaves no request taken and none
answered, and its error flag is cleared by the core reset. A reset changes
such a register only at an edge of its clock. The other domain then sees
either the whole old word or the whole new one, over a timed path. An
asynchronous clear would change the word part way through a cycle, through a
path that setup and hold analysis on the data inputs does not cover. The
slave's address and data registers and the core's read-data register have no
reset, because they are read only while a request or a response is pending.
The payload registers that travel beside a valid bit in the lookup lanes, the
read-bus stations and the synchronizers themselves have no reset either. All
other registers are cleared asynchronously by the synchronized reset of their
domain.

A core reset alone empties the queues, frees all descriptors, clears the
lookup pipeline, the registers on ``clk``, the error record and the timebase,
and leaves the SRAM contents as they are. The slave's ready outputs fall at
the ``axi_clk`` edge that sees the synchronized request, one ``clk`` cycle
before the core reset takes effect, and rise at the first ``axi_clk`` edge
after the core leaves it, so no transfer is accepted while the core is in
reset. The slave answers with SLVERR each transfer that it accepted at or
before the edge at which its readies fell and has not answered. A write of which only the address or the data had been accepted is
answered with SLVERR once the other half arrives.

An AXI reset alone clears the slave and leaves the core running. The core
takes no new request while the slave is in reset. It marks a request that it
holds as orphaned, finishes it (a write in full) and does not answer it. Its
taken and response numbers follow the slave's request number, which the
reset clears, so a stale read cannot reach the slave after the reset.

The outcome of each reset at the ports, and the reset latencies, are in
*Youngberry-RLU interface*, section Clocks and resets.

Top level
---------

Lookup pipeline
~~~~~~~~~~~~~~~

A partition presents at most one lookup request per cycle, with a 4-bit tag.
The pipeline has two lanes because the level-0 table has two copies. Lane 0
reads copy 0 and lane 1 reads copy 1.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - 0
     - arbitrate
     - The arbiter grants up to two of the four requests, round robin, and
       not two whose level-1 banks (``id[1:0]``) are equal. The grant
       returns combinationally as ``lkq_ready``. The crossbar drives the upper
       byte of each granted ID to its lane's level-0 copy.
   * - 1
     - level 0
     - Each level-0 copy is read. The output is registered at the macro.
   * - 2
     - decode
     - The entry's parity is checked. The entry gives an output port, a miss,
       or one of four level-1 tables. The bank steering drives bank
       ``id[1:0]`` with address ``{table, id[7:2]}``.
   * - 3
     - level 1
     - The level-1 banks are read. Outputs are registered at the macros.
   * - 4
     - result
     - The level-1 parity is checked. Each lane forms its result (port and
       status) and steers it to the result register of its partition.
   * - 5
     - return
     - The result crosses to the partition on ``lkr_*``, which captures it at
       the edge that ends cycle 5.

A lookup takes six cycles whether or not it reads level 1, and results
therefore return in grant order without a reorder buffer. Because the arbiter
does not grant two requests for one level-1 bank, no lookup waits for a bank.
When the arbiter grants two requests, the first in round-robin order takes
lane 0, and lane 1 takes the next request after it in round-robin order whose
level-1 bank differs. The round-robin pointer then moves to the partition
after the last one granted.

Table accesses
~~~~~~~~~~~~~~

A table write or read from the register port takes a pipeline slot to
itself. The arbiter grants no lookup in that cycle, and the access travels the
lanes like a lookup. A level-0 write updates both copies in the same slot,
and a level-0 read returns both copies with a parity flag for each. A level-1
access uses bank ``j[1:0]`` of window index ``j`` in cycle 3. The register
block starts at most one table access in 32 cycles, and a second one waits
for the next allowed slot.

The first table parity error that a lookup finds is recorded in ``TBL_ERR``
with its source and index. Level-0 errors are found in cycle 2 and level-1
errors in cycle 4, and both are recorded at the result stage in cycle 4, so
that errors are kept in lookup order. Of two lookups that started in one
cycle, lane 0's error is recorded. The top's ``ERR_INJ`` register flips the
parity bit of the next table write in a chosen copy or in level 1. A level-0
write uses the bits of both copies at once and clears them, and a level-1
write uses and clears the level-1 bit. Error injection is part of the
function, because the testbench may not reach inside the design and a
radiation-tolerant part needs it in the field.

Other units
~~~~~~~~~~~

The timebase counts ticks of ``TB_DIV + 1`` cycles and broadcasts the 15-bit
time on ``tb_time`` to the four partitions. It sits near the lookup cluster. A
write of ``TB_DIV`` takes effect at once, and a tick in progress ends as soon
as its cycle count reaches the new value, or at once if its count is already
past it. Each partition registers
``tb_time`` as it arrives and uses that copy, one cycle behind, both to stamp
headers and to measure ages.

The register block has the AXI4-Lite slave on ``axi_clk`` and keeps its
registers on ``clk``. It reaches each partition's registers over the
``cfg_*`` bus, one request at a time, and a partition answers exactly two
cycles after the request. The register block counts started lookups in
``LOOKUPS``. It sits in the south-east corner beside the AXI4-Lite ports.

The packet buffer's 288-bit read bus (256 data and 32 control bits) passes
from the north edge to the south edge through three stations, which are
registers in series with exactly three cycles of latency. The buffer team
owns their logic. This design owns their placement, feedthroughs and timing.

Partition
---------

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Work
   * - Header capture
     - Takes a 40-bit header into a two-entry input buffer and checks its
       parity. Takes a descriptor from the free list, writes the arrival time
       with its parity bit to the timestamp SRAM, and answers on the header
       response, through a four-entry response buffer, with the descriptor or
       a refusal.
   * - Lookup queue
     - Holds up to ``INFLIGHT`` + 4 headers, of which at most ``INFLIGHT``
       have a lookup outstanding, issues their requests in arrival order and
       takes the results in the same order.
   * - Enqueue
     - Links the descriptor onto queue ``{ingress port, priority}`` with its
       destination port, and holds it until the link scheduler's write buffer
       has room for both words. A miss or table error is reported on the
       discard port instead.
   * - Dequeue
     - Takes credit-based commands into a four-entry command buffer, reads the
       head entry and answers with it. A command for an empty queue is
       answered with status 1. A waiting purge goes ahead of the next command.
   * - Queue status
     - Reports each change of a queue between empty and non-empty on
       ``deq_stat_*``.
   * - Aging scanner
     - Visits the queue heads, checks their ages, decides purges from one
       purge term, and sweeps all timestamps so that no age wraps.
   * - Free list
     - 512 descriptors, with a four-entry FIFO for freed descriptors, a
       four-entry allocation cache, an initialization counter, and a list
       linked through the link SRAM for the rest. Takes back descriptors from
       ``deq_done_*``, purges and discards.
   * - Link scheduler
     - Assigns the two ports of the link SRAM to free-list traffic, dequeue
       and purge reads, enqueue writes from a four-entry write buffer, and the
       scanner's inspection reads.
   * - Queue state
     - Head, tail and count of the 16 queues, a busy, an expired and a
       stopped bit per queue, and a register copy of each tail's fields. Each
       enqueue, dequeue and purge commits here, in order, one per queue at a
       time.
   * - Registers
     - ``TTL<p>``, ``ERR_INJ``, ``ERR_STAT``, ``QSTOP``, ``FREE``, the
       counters and the queue depths, reached over ``cfg_*``.

Free list
~~~~~~~~~

Freed descriptors enter a four-entry FIFO, up to two a cycle (one from
``deq_done_*`` and one from a purge or discard). Header capture takes
descriptors from a four-entry allocation cache, one a cycle. Each cycle the
FIFO passes one descriptor on, into the allocation cache if it has room and
otherwise onto the list in the link SRAM. Appending to the list writes the old
list tail's link word with the new descriptor as its next pointer, one cycle
later. When no freed descriptor is waiting, the cache is filled from an
initialization counter, which hands out descriptors 0 to 511 once after a
core reset, and after that from the list. A list of one descriptor is taken
from the head register without a read. A longer one gives up its head at
once and reads the head's word for the new head, which takes three cycles,
and the next refill from the list waits for that read. No pass over the SRAM
is needed after reset, and no unwritten link word is ever read.

Header capture refuses a header for want of a descriptor only when the cache
is empty and ``FREE`` is zero, or when the free list is stopped and no freed
descriptor is waiting in the FIFO. While the cache is empty for any other
reason, the header waits in the input buffer. A purge or a route discard
starts only while the FIFO holds two descriptors or fewer, so that the FIFO
never overflows although ``deq_done_*`` cannot be held back.

Head operations
~~~~~~~~~~~~~~~

Steady traffic costs three link accesses per packet. The enqueue writes the
new entry and rewrites the old tail's entry with the new next pointer. A
SEC-DED word can only be written whole, so the old tail is rewritten from the
register copy of its fields instead of being read. The dequeue or purge then
reads the head once. An enqueue into an empty queue writes the new entry only.

A head read takes three cycles to reach the queue state:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - n
     - The link scheduler grants the head read, and the queue's busy bit is
       set.
   * - n + 1
     - The SRAM is read and its output registered at the macro.
   * - n + 2
     - The word is decoded and corrected, and registered.
   * - n + 3
     - The queue state commits the new head and the busy bit clears. The
       dequeue response or the purge report is loaded into its port register
       and leaves in cycle n + 4.

A dequeue command waits a cycle in its capture register and enters the
command buffer, so its head read is granted two cycles after the command at
the earliest, and its response leaves six cycles after the command. A command
for an empty or stopped queue needs no read and goes down the same pipeline,
so it is answered in the same six cycles and in command order.

The link SRAM resolves no collision between its ports, and the queue state
can be several cycles ahead of the SRAM, because a read takes three cycles to
commit and writes wait in the write buffer. Head operations therefore follow
three rules:

#. A queue is busy from the read of its head until its new head is committed,
   and takes no other dequeue or purge in that time.
#. A dequeue or purge that removes the last entry of a queue leaves it empty
   from the count, not from the stale next pointer. An enqueue that meets
   that removal makes its descriptor both head and tail and does not rewrite
   the old tail.
#. A purge carries the descriptor whose age was checked, and is dropped if
   the head has changed.

A removal also waits while an enqueue to its queue is held for the write
buffer. The two would otherwise decide in the same cycle, each without seeing
the other, and the removal could take the old tail's next pointer before its
rewrite. A command for an empty queue that meets such an enqueue therefore
waits for it and returns the new packet.

Link scheduler
~~~~~~~~~~~~~~

The enqueue's two words enter a four-entry write buffer together, and the
buffer can perform two writes a cycle. An enqueue commits only when the buffer
had room for two more words at the previous edge. The free list's link writes
are not buffered. Each is issued in the cycle after the free list decides it.

The scheduler holds a read behind any write to the same address that waits in
the buffer or that the free list issues in that cycle, so it never puts a
read and a write to one address on the two ports in the same cycle. Among the
requests that may go, it gives port A the first in the order below and port B
the second.

.. list-table::
   :header-rows: 1

   * - Rank
     - Request
   * - 1
     - Free-list write
   * - 2
     - Dequeue or purge read (at most one a cycle, a waiting purge first)
   * - 3
     - Free-list refill read
   * - 4
     - Oldest write in the buffer
   * - 5
     - Scanner's inspection read
   * - 6
     - Next write in the buffer

The free list writes at most one word a cycle and starts at most one refill
read every three cycles. The scanner's inspection reads come after the
oldest buffered write and ahead of the second one.

Queue status events
~~~~~~~~~~~~~~~~~~~

The status unit keeps the last state that it reported for each queue and
compares it with the present one, in which a stopped queue counts as
non-empty. Each cycle it reports one queue whose state differs, taking the
queues in turn from the one after the last queue reported, and records the
state that it reported. An event therefore leaves one cycle after the change
at the earliest and 16 cycles after it at the latest. This holds in both
directions, for a queue that fills as for one that empties, so the last event
of a queue gives its present state within 16 cycles, inside the 20 cycles that
the interface allows. A queue that changes back before its turn is not
reported. The queue state changes when a removal commits, so the event for a
dequeue that empties a queue follows the dequeue response by one cycle at the
earliest.

Aging
~~~~~

The scanner steps through the 16 queues, one a cycle. At a queue that is
non-empty, not stopped and not yet marked, it reads the head's timestamp, and
it stays at that queue until the timestamp port grants the read. Three cycles
after the grant it has the age modulo 2^15, and it sets the queue's expired
bit when the age is greater than ``TTL<p>`` or the timestamp has a parity
error. It sets the bit only if the head has not changed since the
read. The bit stays set until the head changes.

At a marked queue the scanner makes an inspection read of the head's link
entry, when no inspection or purge is in progress and a discard credit is
available. This read is a plain read through the link scheduler. It does not
set the busy bit, it is not counted as a removal and it commits nothing. Three
cycles after the grant the scanner holds the decoded entry in a register and
evaluates the purge term on the decoded and corrected entry, once for each
inspection. In the frozen design the term is true unless the entry is
uncorrectable. The ECO (see ECO: maintenance packets) adds that the
transaction type is not maintenance (8), and a bit per queue that keeps a
refused head from being inspected again. The metal-only change (see
Metal-only change: doorbell packets) adds that the type is not doorbell (10)
either.

The purge is decided when the term is true, the head has not changed since the
inspection began and a discard credit is still available. The decision
reserves that credit and places the purge in a slot that holds one purge at a
time. The dequeue unit takes the purge ahead of its next command once the
queue is not busy, no enqueue to it is held, and the free list's FIFO has room
for the descriptor, because the purge's free cannot wait. Commands wait behind
the purge meanwhile. The purge then runs like a dequeue. It sets the busy bit,
reads the head again, commits the new head, frees the descriptor and reports
it on the discard port. A purge whose head has changed, or whose queue has
been emptied or stopped, is dropped and its credit is returned.

The inspection read is kept separate from the purge because of two hazards.
Counted as a removal, it would leave a queue busy for good when its purge is
refused (after the ECO, a lone maintenance head), or it would lose a packet
enqueued while the read was in flight. Used as the purge's head read, it could
commit a stale next pointer after the purge has waited. A queued descriptor's
fields other than the next pointer do not change, and the term read by the
inspection stays valid for as long as that descriptor is the head.

While a purge waits in its slot, the scanner goes on reading and marking the
other queues, but it starts no inspection. A marked queue that finds no
credit, or another purge in progress, is inspected on a later visit. Route
discards wait in the cycle in which the scanner evaluates the purge term and
while a purge waits in its slot, so that the two never spend one credit.

Purge delay
~~~~~~~~~~~

A head whose age has passed its time-to-live is purged within 100 cycles,
counted from the first cycle in which its age is greater than ``TTL<p>``. The
delay is made up as follows, for the worst case in which the scanner read the
head's timestamp just before the head fell due.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles at most
   * - The scanner comes round to the queue again. A round is 16 visits, and
       a visit takes two cycles when the timestamp read waits for the sweep's
       turn
     - 32
   * - The timestamp read decides and marks the queue, with the time a cycle
       late
     - 4
   * - The scanner comes round once more and starts the inspection
     - 32
   * - The inspection read waits for a link SRAM port
     - 4
   * - The decoded entry decides the purge, and the slot takes it
     - 4
   * - The dequeue unit takes the purge: the queue's busy bit, a held
       enqueue, the free list's FIFO and a buffered write to the head's
       address
     - 6
   * - Head read to the purge report
     - 4
   * - Total
     - 86

The bound is taken as 100 cycles, which leaves 14 cycles for longer waits at
the link SRAM ports. With enqueues and dequeues at the ports' full rate, 1.35
of the 2 port-cycles a cycle (see Link SRAM ports), the inspection read finds a
port free in most cycles. The bound also assumes the following, and grows
where they do not hold:

* The quad holds a discard credit. Cycles without one do not count.
* Each header that header capture accepts meanwhile adds a cycle, since its
  timestamp write takes the port before the scanner.
* Each done report meanwhile adds a cycle. A stream of done reports can keep
  the free list's FIFO above two descriptors, and a purge does not start then.
* Each other purge of the quad meanwhile adds 32 cycles. Its inspection and
  purge hold off every other inspection for about nine cycles, so the waiting
  head can need one more round.
* In the frozen design no head of the quad has an uncorrectable entry and is
  marked. Such a head is inspected on every visit, and the queues visited in
  the next four cycles can find that inspection in progress every time, until
  a dequeue stops its queue.
* After the ECO and the metal-only change, each head that the term refuses
  meanwhile adds 32 cycles, since its one inspection holds off the others
  like a purge. Maintenance packets, doorbells and uncorrectable heads count
  alike. The exempt bit clears when the head changes, so refused packets
  queued one behind another (a doorbell with a maintenance packet behind it,
  say) are each inspected once as they become the head, and n of them add up
  to n rounds while they are dequeued.

Because every other purge adds to the delay, there is no bound for a head that
waits while the other queues of its quad keep expiring. The scanner still
purges at least one head in every 100 cycles plus the additions above, as long
as any purgeable head is marked. The tick rate does not enter the bound, which
is counted in cycles. At one cycle per tick the sweep runs nearly all the
time, and its turns at the timestamp port are in the two-cycle visits.

Exempt heads and the timestamp sweep
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Only heads are checked. A head that cannot be purged, or a marked head that
waits for discard credits, holds the aging of the packets behind it until it
leaves. Those packets can wait longer than 2^15 ticks, and their 15-bit ages
would then wrap and read young.

To prevent this, the scanner sweeps all 512 timestamps each time the time
reaches a multiple of 4096 ticks. A sweep that is still running at that time
goes on, and the next sweep starts at the following multiple. The sweep takes
descriptors 0 to 511 in turn. It reads a timestamp and, if its age is greater
than 2^14, rewrites it with the arrival time that gives an age of exactly
2^14 at the time of the write, with a fresh parity bit. A descriptor takes
three cycles without a rewrite and four with one, plus any wait for the
timestamp port. The derivation of the sweep's bound on ages is under Budgets.
A time-to-live is at most 2^14 - 1. A packet whose age was cut to 2^14 is
therefore expired as soon as it becomes the head, and it is purged within the
delay given under Purge delay.

The rewrite is atomic against header capture. If header capture writes the
same descriptor between the sweep's read and its write, the sweep's write is
dropped. A word that the sweep reads with a parity error is left as it is, so
that the scanner reports it when the descriptor is a head. The sweep also
rewrites free descriptors, which does no harm.

The timestamp SRAM's single port serves header capture's writes first. The
scanner's reads and the sweep share the rest, and take turns when both want
the port.

Descriptor lifetime
~~~~~~~~~~~~~~~~~~~

The descriptor is the only handle to a buffered packet. It stays allocated
until the packet has been read from the buffer. A 276-byte packet is nine
256-bit words and takes about 104 cycles to leave at line rate, and a new
header must not take its descriptor during that time.

.. list-table::
   :header-rows: 1

   * - State
     - Entered by
     - Left by
   * - Free
     - core reset, ``deq_done_*`` report, purge, discard report
     - header capture
   * - Looking up
     - header capture
     - enqueue, or a discard report for a miss, a table error or a stopped
       queue
   * - Queued
     - enqueue
     - dequeue or purge
   * - Dequeued
     - dequeue
     - ``deq_done_valid`` with ``deq_done_desc`` naming it
   * - Stopped
     - an uncorrectable link entry ahead of it in its queue or in the free
       list, the one enqueue that can follow a queue's stop (see below), or
       a free while the free list is stopped and its allocation cache is
       full
     - core reset

A descriptor is in exactly one of these states at any time. The free list
takes at most two descriptors per cycle, one from ``deq_done_*`` and one from
a purge or discard. The rules for done reports are in *Youngberry-RLU
interface*, section Dequeue.

Uncorrectable link errors
~~~~~~~~~~~~~~~~~~~~~~~~~

A next pointer is not committed from an uncorrectable word. Committing it
would cross-link two queues and free descriptors twice, and stopping the unit
instead would hang the scheduler. A dequeue or purge that reads an
uncorrectable head stops that queue. The dequeue is answered with status 3.
Each later command for the queue is answered with status 3, the queue is
reported non-empty, and its ``QSTOP`` bit is set. The descriptors that the
queue held when it stopped stay behind the bad entry until the next core
reset, because the list can't be followed past it.

A header whose lookup hits a stopped queue is not enqueued. The enqueue reads
the queue's stopped flag when it takes the lookup result and reports the
header on the discard port with reason 4, like a route miss, so its
descriptor is freed once the report is given. Headers that were already
past capture when the queue stopped are turned away the same way. The flag is
set at the edge that commits the stopping dequeue or purge, so a lookup
result taken in that cycle or earlier can still join the queue, and the
enqueue holds at most one such header. A stopped queue therefore gains at
most one descriptor after its stop, and the other 15 queues of the quad keep
their share of the 512 descriptors.

The scanner meets an uncorrectable head first in its inspection read. The
purge term is then false and no purge starts. The queue stays marked, the
scanner inspects its head again whenever it visits the queue with a credit
available, and the next dequeue stops the queue. Until then the queue that
the scanner visits next can find that inspection in progress on every visit,
so that its expired head waits for the dequeue too. The ECO inspects such a
head once (see ECO: maintenance packets). A purge can meet an
uncorrectable word only if the word changed after the inspection. It then
stops the queue like a dequeue, gives no report and returns its reserved
credit.

An uncorrectable word read while refilling the free list's cache stops the
free list and sets ``QSTOP`` bit 16. The descriptor whose word was read has
already gone into the cache and is handed out as usual. The rest of the list
stays in the SRAM, and no further refill reads are made. Descriptors freed
after the stop still reach the allocation cache through the FIFO while the
cache has room, so headers are accepted while it holds descriptors. A
descriptor that leaves the FIFO while the cache is full is set aside. The
free count in ``FREE`` is not corrected for the descriptors left on the list
or set aside. The descriptors of a stopped queue or free list come back at
the next core reset. Other queues go on.

A single-bit error is corrected and the corrected word is used. It is counted
in ``ERR_STAT`` and, for a dequeue, reported with status 2. Only reads that
remove an entry (dequeue, purge and free-list refill) count. An error that
the inspection read and the purge both meet is therefore counted once. A
corrected word is not written back, because the entry leaves its list on
that read.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Size (um)
     - Clock to output, slow corner
   * - Link SRAM
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 4, one per partition
     - 685.5 x 219.8
     - 6.6 ns
   * - Timestamp SRAM
     - ``RM_IHPSG13_1P_512x16_c2_bm_bist``
     - 4, one per partition
     - 236.8 x 191.3
     - 6.3 ns
   * - Level-0 copies
     - ``RM_IHPSG13_1P_256x16_c2_bm_bist``
     - 2
     - 236.8 x 118.8
     - 5.0 ns
   * - Level-1 banks
     - ``RM_IHPSG13_1P_256x16_c2_bm_bist``
     - 4
     - 236.8 x 118.8
     - 5.0 ns

Each macro sits behind a wrapper in ``rtl/common`` (``rlu_sram_2p_512x32``,
``rlu_sram_1p_512x16``, ``rlu_sram_1p_256x16``). The wrapper ties the BIST
inputs inactive and ``*_DLY`` high, ties the bit-mask inputs high because
each write is a whole word, and keeps the macro idle in ``test_mode``. Each
read output is registered in the wrapper with no logic in front, because the
read leaves only 1 to 3 ns of the period. The read registers are clocked
through a clock gate that opens in the cycle after a read, which a register
of the wrapper notes, and in reset. They load the macro's output at the end
of that cycle and hold it until the next read, and every user takes the word
in the second cycle after the read. All signal pins
are on the macro's bottom edge, and each macro is oriented to face its logic.
The SRAMs are not reset and not scanned.

Link word
~~~~~~~~~

A link word holds 26 data bits under a (32,26) SEC-DED code. The data fields
sit at the same bits as in the dequeue response.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:26
     - Check bits ``c[5:0]`` (bit 26 + i holds ``c[i]``)
   * - 25:22
     - Transaction type
   * - 21:20
     - Priority
   * - 19:16
     - Destination port
   * - 15:9
     - Length in 32-bit words
   * - 8:0
     - Next pointer

The code is a Hsiao code. Each data bit has a 6-bit column of odd weight
(20 columns of weight 3 and 6 of weight 5), and each check bit has a unit
column. Check bit ``c[i]`` is the parity of the data bits selected by mask
``M[i]`` below, with mask bit j selecting data bit j. A syndrome of odd
weight that equals a column marks a correctable single-bit error, in a data
or a check bit. Any other nonzero syndrome marks an uncorrectable word, so
every double-bit error is detected. The 32 columns are all the 6-bit values
of odd weight, so the decoder takes any odd syndrome as correctable and any
nonzero even one as uncorrectable. ``ERR_INJ`` bits 5:0 select check bits
``c[5:0]`` to flip. Flipping one gives a correctable word and flipping two an
uncorrectable one.

The flip goes into the next new entry that an enqueue writes or the next link
word that the free list writes, whichever comes first, and into the
enqueue's entry when both come in one cycle. The rewrite of a queue's old
tail is never altered. It rebuilds the word from the register copy of the
tail's fields, so a flipped entry is written clean again when another packet
joins its queue before the entry is read. A flipped free-list word is read
when its descriptor is taken from the head of a list that holds more than one
descriptor.

.. list-table::
   :header-rows: 1

   * - Check bit
     - Mask over data bits 25:0
   * - ``c[0]``
     - 0x3E003FF
   * - ``c[1]``
     - 0x3D0FC0F
   * - ``c[2]``
     - 0x3B71C71
   * - ``c[3]``
     - 0x37B6592
   * - ``c[4]``
     - 0x2FDAAA4
   * - ``c[5]``
     - 0x1FED348

The next pointer of a tail entry has no meaning, since a queue's count
decides where it ends. The enqueue writes it as 0. A free-list entry carries
only its next pointer, and its other fields are written as 0.

Timestamp word
~~~~~~~~~~~~~~

A timestamp word holds the 15-bit arrival time in bits 14:0 and, in bit 15,
the parity bit that makes the 16 bits hold an even number of ones.

Table entries
~~~~~~~~~~~~~

The level-0 and level-1 words are 16 bits, the entry in bits 14:0 and an even
parity bit in bit 15. Their fields are in *Youngberry-RLU interface*, section
Lookup.

Floorplan
---------

Partition
~~~~~~~~~

The partition's core is a 2:1 rectangle lying flat. It is estimated
from the cell count and the macro area at the starting utilization of 53%:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Standard cells, 14,000 at about 18 um2
     - 252,000 um2
   * - Link SRAM, 685.5 x 219.8 um
     - 150,700 um2
   * - Timestamp SRAM, 236.8 x 191.3 um
     - 45,300 um2
   * - Cells and macros
     - 448,000 um2
   * - Core at 53%
     - 845,000 um2
   * - Core, 2:1
     - 1.30 x 0.65 mm
   * - Die, with about 10 um of core margin east and west and three rows
       (11.3 um) north and south
     - 1.32 x 0.67 mm

Utilization is the standard-cell and macro area over the core area, measured
after global placement of the synthesized netlist. The core is rounded to
whole rows (3.78 um) and sites (0.48 um). At RTL freeze the outline is derived
again in the same way from the synthesized cell area of the frozen RTL, with
each flop counted at the area of its scan flop. The core area is that area
plus the macro area, divided by 0.53. The core's height is the square root
of half that area, the die adds the margins to it and is made exactly 2:1,
and the core's width is fitted inside the die (see RTL freeze). The top
outline follows from the arithmetic below.

The link SRAM and the timestamp SRAM lie along the north edge, placed R0 so
that their pins face south into the logic. The timestamp SRAM takes the
north-west corner, above header capture, which writes a timestamp for each
accepted header. The link SRAM takes the north-east corner, above the
enqueue and dequeue logic. The two macros take 922 um of the 1,300 um edge.
The aging scanner, which reads both, is held beside the timestamp SRAM by a
placement region (see Scanner region). Each macro has a 12 um placement
halo.

Header capture is at the west end, and the lookup queue, the link scheduler
and the dequeue, discard and register logic at the east end. Islands of
spare cells stand among the units (see Spare-cell islands). The ECO adds its
cells by an incremental placement of the routed database, in the scanner
region.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins (R0 view)
     - Count
   * - West, centred below the timestamp SRAM
     - ``hdr_in_*``, ``hdr_out_*``
     - 64
   * - East, below the link SRAM, from south to north
     - ``lkq_*`` and ``lkr_*``, then ``clk`` and ``rst_n``, then ``cfg_*``
       and ``tb_time``, then the scan ports, then ``deq_*`` and ``dsc_*``
       at the north end of the free edge
     - 33, 2, 90, 69, 8

Pins are on Metal3, a horizontal layer. The lookup pins are at the south end
so that the placements described below bring them next to the lookup
cluster.

Scanner region
^^^^^^^^^^^^^^

The aging scanner reads the timestamp SRAM on every visit and decides each
purge from the age compare and the inspected link entry, so it is held
beside the timestamp SRAM. The partition's floorplan script finds its
cells by query in the synthesized netlist and puts them in an inclusive
placement region named ``scanner``:

* The registers and the clock gate of ``u_aging``, and the timestamp SRAM
  wrapper's registers and clock gate (``u_stamp_sram.*``).
* Every gate whose loads all lie among those cells or on the timestamp
  SRAM's pins, traced back from their inputs, except a gate with an input
  straight from a port. This takes the sweep, the age compare, the expiry
  decision, the inspection and purge slot, the multiplexer that chooses the
  visited queue's head for the timestamp address, and the SRAM's address,
  data and enable logic.

Gates that the scanner shares with another unit stay outside, as do the
gates of its outputs to the queue state, the link scheduler and the discard
port. A later stage puts a new buffer or gate into the region only when a
member of the region drives it and it drives only members or the timestamp
SRAM, so that a port buffer, a clock buffer or a repair buffer on a net
that comes from outside keeps the place that its stage chose. The ECO's
edit puts every cell that it adds into the region, its reset buffers
included, because the change lies in the scanner alone.

The region has two boxes. One lies under the timestamp SRAM, whose pins
are all on its south edge, from the core's west edge to the SRAM's halo,
as wide as the SRAM and its halo. The other is a strip of the notch along
the SRAM's east side, 158 sites (75.84 um) wide, from just below the SRAM's
south edge up to the core's north edge. Its width keeps every point of it
within 88 um of the SRAM in x. The strip faces the link SRAM, whose read
data the inspection takes. The box under the SRAM is made deep enough, in
whole rows, for the rest of the cells' area at 45%, with each flop counted
at the area of its scan twin. The utilization is set below the
partition's 53% so that the scanner's spare island, the buffers that join
later and an ECO of the scanner's size fit.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Cells at the floorplan, synthesized netlist
     - 573 cells, 13,031 um2
   * - Strip in the notch
     - (259.68, 461.16) to (335.52, 669.06) um, 75.84 x 207.90 um
   * - Box under the timestamp SRAM
     - (10.56, 404.46) to (259.20, 461.16) um, 248.64 x 56.70 um
   * - Region
     - 29,865 um2
   * - Farthest point from the timestamp SRAM's box, Manhattan
     - 103 um, at the strip's south-east corner

Distances in this part are Manhattan, from a cell's centre. The region
fills up as the layout grows. The table gives the area of its cells, the
spare island included, over the area of its boxes (run 015):

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization, under the SRAM, strip, whole region
   * - Floorplan, synthesized netlist
     - 573
     - 43.6% for the whole region
   * - Detailed placement
     - 701
     - 50.2%, 44.7%, 47.3%
   * - Routed partition
     - 715
     - 52.2%, 44.5%, 48.1%
   * - ECO partition
     - 806
     - 52.2%, 57.1%, 54.8%

``make check-floorplan`` holds both boxes to these rules, every cell of
the group inside the region, every scanner register in the group and no
gate between the group's cells outside it. ``make
check-floorplan-region-fault`` shows it failing on a placement with one
scanner register moved out.

Of the scanner's 108 registers, 57 stand in the strip and 51 under the
SRAM. The time capture, the sweep and most of the age compare are under
the SRAM. The inspection, visit and purge slot registers and the first two
stages of each timestamp read are in the strip. The scanner's paths to the
link SRAM therefore cross the partition from the strip, up to 1.2 mm:

* The purge slot offers a purge to the link scheduler, whose choice of
  access for each port depends on it. The worst of these paths runs from
  ``u_aging.slot_started`` through the scheduler's port choice to the link
  SRAM's write data (``B_DIN``), whose setup time is 0.77 ns at the slow
  corner, and others end at its address and enable pins.
* The inspection's request and descriptor become a read on port A or B,
  through the same port choice to the address and enable pins.
* The read data reaches the inspection register from the link SRAM's read
  registers through the SEC-DED decoders.

The routed partition of run 015, measured by ``make placement-facts``,
gives the worst path of each kind, setup at the slow corner and hold at
the fast corner:

.. list-table::
   :header-rows: 1

   * - Scanner registers to
     - Distance, min, median, max (um)
     - Setup (ns)
     - Hold (ns)
   * - Timestamp SRAM address (``A_ADDR``)
     - 27, 78, 192
     - +2.445
     - +0.161
   * - Timestamp SRAM data (``A_DIN``)
     - 48, 90, 232
     - +6.276
     - +0.138
   * - Timestamp SRAM read data, from the wrapper's register
     - 24, 137, 279
     - +1.590
     - +0.161
   * - Link SRAM port A, address and enables
     - 749, 803, 879
     - +1.241
     - +0.337
   * - Link SRAM port B, write data, address and enables
     - 419, 765, 1,182
     - +0.814 (``B_DIN[4]``)
     - +0.360
   * - Link SRAM read data, port B (port A +3.427)
     - 459, 800, 1,140
     - +3.135
     - +0.790

In the ECO partition the same paths give +0.762 ns on port B and +1.907 ns
from the read data, where the ECO's type decode joins it. The
generated document Aging scanner placement as built gives these and the
other figures of both routed partitions, with the registers by name.

Spare-cell islands
^^^^^^^^^^^^^^^^^^

The partition holds five islands of spare cells for a later metal-only
change. Each island starts at the centroid of the registers of the units
that it serves, as global placement left them, and detailed placement
spreads it among their cells. The scanner's island joins the scanner's
group and starts at the point of the region nearest to that centroid,
which lies over the timestamp SRAM, so it stands at the west edge of the
strip. The integration notes give each island's place.

.. list-table::
   :header-rows: 1

   * - Island
     - Units whose registers place it
   * - ``spare_scanner``
     - aging scanner
   * - ``spare_header``
     - header capture
   * - ``spare_link``
     - link scheduler
   * - ``spare_dequeue``
     - dequeue, discard and registers
   * - ``spare_queues``
     - queue state and enqueue

Every island holds the same mix, which covers a small logic fix: four
``sg13g2_nand2_1``, four ``sg13g2_nor2_1``, four ``sg13g2_inv_1``, two each
of ``sg13g2_and2_1``, ``sg13g2_or2_1``, ``sg13g2_mux2_1`` and
``sg13g2_buf_2``, and two scan flops (``sg13g2_sdfrbp_1``). Every input is
tied low through ``sg13g2_tielo`` cells of at most eight loads, and each
flop's reset high through an ``sg13g2_tiehi``, which adds seven tie cells
to an island's 22 cells. The five islands hold 145 cells, 1.1% of the
partition's 13,196 other cells. A spare flop's clock is tied low, so it stays out of the
clock tree and the scan chains, and it is never clocked in the frozen
design. Spare cells and their tie nets are marked don't-touch, and the
ECO's patch leaves them out.

Spare cells serve no function, so every cell count in this document
counts them apart. ``make check-floorplan`` holds each island to its mix
and every spare input to a tie cell, and the placed count of ``make
check-cells`` leaves them out and names their number.

Top
~~~

The top outline is a 1.25:1 rectangle standing upright, 2.27 mm wide and
2.84 mm tall (6.45 mm2). The four partitions stand in a column on the west
side with plain 40 um channels between them.

.. list-table::
   :header-rows: 1

   * - Height
     - um
   * - Four partitions, 4 x 673
     - 2,692
   * - Three channels, 3 x 40
     - 120
   * - Margins north and south, 2 x 14
     - 28
   * - Total
     - 2,840

.. list-table::
   :header-rows: 1

   * - Width
     - um
   * - West strip of top rows
     - 20
   * - Partition
     - 1,320
   * - Channel between column and spine, and east margin
     - 30
   * - Spine
     - 900
   * - Total
     - 2,270

.. list-table::
   :header-rows: 1

   * - Instance
     - Lower-left corner (um)
     - Orientation
   * - ``u_quad0``
     - (20, 2,153)
     - R0
   * - ``u_quad1``
     - (20, 1,440)
     - R0
   * - ``u_quad2``
     - (20, 727)
     - MX
   * - ``u_quad3``
     - (20, 14)
     - MX

The positions hold for the estimated outline and move with it at RTL freeze.
The south pair is mirrored so that each partition's lookup pins are at the
end of its east edge nearest the mid-height, where the lookup cluster is.

The west strip is 20 um of top rows between the die edge and the column. It
holds the buffers and antenna cells of the 256 header ports, so that each
partition's header pins sit 20 um from the top's header ports, at the same
height. The top's ``hdr<q>_*`` ports follow the pin order of ``u_quad<q>``,
mirrored for the south pair.

The spine, the east 0.9 mm of the top, holds all top-level logic:

* The lookup cluster is at the spine's mid-height, against the partition
  column. Its north row holds bank 0, level-0 copy 0 and bank 1, placed R0 so
  that their pins face south. Its south row holds bank 2, copy 1 and bank 3,
  placed MX so that their pins face north. The arbiter, crossbar, decode,
  bank steering and result logic fill the band between the rows, which opens
  to the column at its west end. The three macros of a row take 710 um of the
  750 um between the column and the read-bus corridor. The farthest
  partition's request register is then about 1.2 mm from the arbiter.
* The read bus runs down a corridor 150 um wide along the spine's east edge,
  clear of the SRAMs. Station 1 is about 300 um below the north edge,
  station 2 at mid-height and station 3 about 300 um above the south edge.
  The 288 wires need 138 um of one vertical layer at the 0.48 um pitch, so
  Metal2 and Metal4 together carry the bus at under half their tracks.
* The dequeue and discard wires of each partition cross the spine eastward
  at the height of their pins. Each partition sends 69 wires east, which take
  29 um of one horizontal layer at the 0.42 um pitch. The wires of
  ``u_quad1`` and ``u_quad2`` pass the lookup cluster, and only Metal5 is free
  over an SRAM, so the cluster leaves horizontal gaps between its macros
  where they cross.
* The register block and the AXI4-Lite ports are in the south-east corner,
  and the timebase and the core reset synchronizer beside the lookup cluster.

.. list-table::
   :header-rows: 1

   * - Top ports
     - Side
   * - ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``, scan
     - south
   * - ``hdr<q>_*``
     - west, at the height of ``u_quad<q>``'s header pins
   * - ``deq<q>_*``, ``dsc<q>_*``
     - east, at the height of ``u_quad<q>``'s dequeue pins
   * - ``rbus_in``
     - north, over the corridor
   * - ``rbus_out``
     - south, under the corridor
   * - ``s_axi_*``
     - east, at the south-east corner

Signals are routed on Metal1 to Metal5 at both levels.

Power grid
----------

The partition grid has Metal1 rails along the rows, joined straight to
vertical TopMetal1 straps, which are the partition's supply pins. Metal5
carries no strap over the logic and stays free for signals there. Over each
SRAM, horizontal Metal5 straps cross the SRAM's vertical Metal4 supply
stripes and join them to the TopMetal1 straps.

The top grid has Metal1 rails in the top's rows, vertical TopMetal1 straps
over the spine and the strip, and horizontal TopMetal2 straps across the whole
die. The TopMetal2 straps join each partition's TopMetal1 pins where they
cross. A Metal5 grid over the top's six SRAMs connects their supply stripes.
The top is fed at both ends of its TopMetal2 straps, on the west and east
edges, where the chip grid continues.

Static IR drop is limited to 3% per rail. The partition's drop is measured
from its supply pins and the top's drop from its edges to those pins, and
the two add. The limit is therefore shared as 1.5% to each level.

Clock structure
---------------

The ``clk`` port is on the south edge of the spine, and the clock runs up the
spine as a trunk. It branches west to the clock pin of each partition, on its
east edge next to the lookup pins, and east and west to the lookup cluster,
the read-bus stations, the timebase and the register block. The top's tree
balances the four partition clock pins against the top's registers and macros,
allowing for the insertion delay that the partition's timing view gives. A
partition's clock pin therefore receives the clock earlier than a top register
by that insertion delay, and partition and top registers see one arrival. The
partition's port budgets are measured against the mean clock arrival at its
registers.

The ``axi_clk`` tree is small and serves only the AXI4-Lite slave in the
south-east corner. It is balanced against the ``clk`` sinks of the register
block, because the paths between the two clocks are timed as synchronous
paths.

Each register group with a common enable is behind a clock gate
(``rlu_clock_gate``, an ``sg13g2_slgcp_1``). Its test enable is ``scan_en``,
which forces the gate open during shift. Many registers that hold a field of a
pipeline stage, an event counter or a status bit are gated as well, with the
stage's valid bit or the event that changes them as the enable (see Clock
gating).
A register behind such a gate keeps its last value in the cycles in which
nothing uses it. At the top, each gate in front of
registers with a reset value is also held open while its domain is in reset
(the timebase, the register block's request, ``TB_DIV``, ``TBL_ERR`` and
``LOOKUPS`` registers, the lookup result registers, the slave's read data and
the SRAM wrappers' read data). The reset value is then also loaded at a clock edge, in a simulation
whose reset starts low and never falls.

Clock gating
~~~~~~~~~~~~

These gates load a register group only in the cycles that change it. Each
one's enable is the condition under which the group took a new value before,
so every register holds the same value as an ungated one in every cycle in
which the design reads it.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Enable
   * - SRAM wrappers, both levels
     - Read data of each port
     - A read in the cycle before
   * - Partition registers
     - ``cfg_rsp_rdata``
     - A request in the cycle before
   * - Partition registers
     - Each of the six event counters
     - Its event, for the timestamp error count only below its top value
   * - Partition registers
     - Error injection mask and armed bits
     - A write to register 4, or an armed bit's use
   * - Queue state
     - Busy, met, stopped, expired and parity bits of a queue
     - An enqueue, start, commit or mark of that queue
   * - Status events
     - Reported states, last queue and the event's fields
     - An event to report
   * - Free list
     - List head, tail and length
     - A descriptor taken from or given to the list
   * - Free list
     - Initialization counter
     - A descriptor taken from it after reset
   * - Dequeue
     - Fields of removal stages 1 and 2
     - The valid bit of the stage before

Registers that capture a partition input stay ungated, so that every input
other than ``lkq_ready``, ``hdr_in_valid`` and ``hdr_out_ready`` still meets
a register first (see Partition ports). The reset is the exception: it holds
the SRAM wrappers' gates open while it is asserted, so ``rst_n`` reaches
their enables as it reaches the registers' reset pins. Its 5.0 ns budget
leaves that path +0.32 ns at 130 MHz, the partition's worst setup path
(run 025). Valid bits, most counts and
pointers, the handshake registers, the aging scanner's registers outside its
inspection gate and the read bus stations also take every clock edge. The
stations' registers load new data in nearly every cycle, and the scanner is
left as it is because the ECO and the metal-only change rewrite that unit.

As built
~~~~~~~~

The trees below are those of the layouts of run 025, built at the 130 MHz
grade. Levels are counted in buffers from the clock pin to a register's
clock pin, clock gates and delay buffers included. Latency is the mean
arrival at the registers, with the flow's own extraction at each corner, and
skew is the spread of those arrivals.

.. list-table::
   :header-rows: 1

   * - Tree
     - Sinks
     - Levels
     - Latency slow / fast (ns)
     - Skew slow / fast (ns)
   * - ``rlu_quad`` ``clk``
     - 2,794 registers, 147 clock gates
     - 6 to 9, the read-data delay buffers included
     - 1.318 / 0.582
     - 0.498 / 0.206
   * - ``rlu_top`` ``clk``
     - 1,383 registers, four partition clock pins
     - 14 to the registers
     - 3.566 / 1.709
     - 0.326 / 0.208
   * - ``rlu_top`` ``axi_clk``
     - 114 registers
     - 25 to 26, 21 of them at the source
     - 3.476 / 1.474
     - 0.018 / 0.011

The partition's skew is mostly the read-data registers' offset (see Budgets,
Clock offsets), which now stand behind the read-data clock gates as well.

The top's tree is deep because it balances the top's registers against the
partitions' registers, which lie another 6 to 9 levels inside their clock
pins. After the tree is built, delay buffers (``sg13g2_buf_4``) go in front
of each partition's clock pin, one at a time, while the pin's arrival plus
the insertion delay of the partition's timing view is early against the
mean arrival of the top's registers. The same is done at ``axi_clk``'s
source against the mean of ``clk``, since the two clocks are timed as one
synchronous family. At the tree stage the arrivals are estimated from the
placement, and the routed layout puts the top's ``clk`` registers 0.58 ns
later (2.99 ns estimated, 3.57 ns routed at the slow corner), while the
short paths to the partition pins and along ``axi_clk``'s source grow less.
So the balance is made again in the first round of the global route's
repairs, on the global route's wires, whose estimate lay 0.10 ns short of
the routed figure. In run 025 that added 4 buffers on ``axi_clk`` and 0 to
3 at each partition pin. Flat timing then puts the partitions' registers at
3.43 to 3.47 ns against the top's 3.57 ns at the slow corner, and the skew
between the levels' means at 0.136 ns at the slow corner and 0.219 ns at the
fast one, against the 0.3 ns that the flat timing allows (0.208 and
0.093 ns in release 1.3). The balance is made at the slow corner.
``u_quad2``, whose pin has six delay buffers, stands 0.22 ns early at the
fast corner, because those buffers speed up more from the slow to the fast
corner than the top's tree. ``axi_clk``'s registers see 3.48 ns against
3.57 ns for ``clk``. The compact derivative's top has a clock structure of
its own (see Compact derivative, Clock structure of the derivative).

Compact derivative
------------------

The compact derivative carries the function of the metal-only revision, in
which neither maintenance nor doorbell packets are aged, in a partition and a
top about a fifth smaller than the frozen design's. It is a base-layer design
of its own. Its partition netlist is the synthesis of the frozen RTL with both
patches applied to a copy, as the ECO flow applies them, and both levels are
laid out from the floorplan onwards with the frozen levels' flow and their
own settings. ``INFLIGHT`` stays 12, the partition keeps its five spare
islands, and the bench is the metal-only configuration's. The frozen design,
the ECO and the metal-only revision are built as before, beside it.

Outlines
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Die area (um2)
     - Core (um)
     - Ratio
     - Frozen die area (um2)
   * - ``rlu_quad``, compact
     - 1194.48 x 597.24
     - 713,391
     - 1174.08 x 574.56
     - 2:1
     - 925,888
   * - ``rlu_top``, compact
     - 2034.40 x 2543.00
     - 5,173,479
     - 2030.40 x 2532.60
     - 1.25:1
     - 6,617,101

The partition's outline is derived as at RTL freeze, from the synthesized
netlist of the RTL with both patches, at 70% instead of 53%:

.. list-table::
   :header-rows: 1

   * - Step
     - Value
   * - Standard cells, flops as scan flops
     - 263,852 um2
   * - Link and timestamp SRAMs
     - 195,959 um2
   * - Core area at 70% utilization
     - 656,873 um2
   * - Core height, the square root of half that area, rounded up to whole
       rows of 3.78 um
     - 574.56 um (152 rows)
   * - Die height, with three rows (11.34 um) north and south
     - 597.24 um
   * - Die width, twice the height
     - 1194.48 um
   * - Core width, the die less about 10 um on each side, in whole pairs of
       sites
     - 1174.08 um

The core is 674,579 um2, so the synthesized netlist fills 68.2% of it. After
global and detailed placement, with scan flops, port buffers and spare cells,
the partition reads 70.7% (run 027), and ``make
check-floorplan-rlu_quad_compact`` holds it to 70% within two points, which
keeps it above the required 68%. The routed partition reads 73.2%.

The top's height is the column of four compact partitions and three
channels of 40 um, plus 17 um at each end, which is 2,542.96 um rounded up to
2,543 um, and its width is the height divided by 1.25. The channels are
placed in whole rows, at 37.80 um. The spine east of the column is 818 um
wide.

Partition floorplan
~~~~~~~~~~~~~~~~~~~

The data flow inside the partition is the frozen design's, so its floorplan
keeps the same arrangement, made denser:

* Both SRAMs lie along the north edge, placed R0 with their pins facing south
  into the logic, each with a 12 um placement halo. The timestamp SRAM takes
  the north-west corner, above header capture, which writes it, and the link
  SRAM the north-east corner, above the enqueue and dequeue logic. They take
  922 um of the 1,174 um core edge and leave a notch of 228 um between them.
* The scanner region holds the aging scanner, the timestamp SRAM's read-data
  registers and the gates that serve only them, the two exemptions'
  type decode of maintenance and doorbell packets included, since both lie
  in ``u_aging``. Its boxes are made as the frozen partition's: a strip of
  the notch 158 sites (75.84 um) wide along the timestamp SRAM's east side,
  (259.68, 378.00) to (335.52, 585.90) um, and a box under the SRAM,
  (10.56, 340.20) to (259.20, 378.00) um, deep enough for the rest of the
  cells at 60%. The frozen partition's 45% would have left the region
  emptier than the 70% core round it.
* The five spare islands serve the same units and start at the centroids of
  their registers.
* The pins keep their sides and order (see Partition), so one set of port
  budgets serves all four placements at the top, and the partition is
  signed off alone with the frozen partition's budgets.
* The grid is the frozen partition's: Metal1 rails joined to TopMetal1
  straps at a 75.6 um pitch, and Metal5 straps over each SRAM.

The routed partition of run 027 holds the scanner's registers within 79 um
of the timestamp SRAM, and the region's cells within 100 um. The paths that
cross the partition from the scanner to the link SRAM are shorter than in the
frozen partition, up to 1,001 um to port B (1,182 um frozen). ``make
placement-facts`` writes these figures, in the generated document Aging
scanner placement as built, section Compact partition.

Top floorplan
~~~~~~~~~~~~~

The compact top keeps the frozen top's column on the west side, the spine on
the east and the interface sides: header ports on the west, each at the height
of its partition's header pins, dequeue and discard ports on the east, the
read bus in on the north edge and out on the south edge down a corridor of
150 um along the east edge with its three stations, and the AXI4-Lite ports
at the south end of the east edge. The partitions are placed as in the
frozen top:

.. list-table::
   :header-rows: 1

   * - Instance
     - Lower-left corner (um)
     - Orientation
   * - ``u_quad0``
     - (20.16, 1,924.02)
     - R0
   * - ``u_quad1``
     - (20.16, 1,288.98)
     - R0
   * - ``u_quad2``
     - (20.16, 653.94)
     - MX
   * - ``u_quad3``
     - (20.16, 18.90)
     - MX

The lookup cluster changes, because the frozen cluster's rows of three SRAMs
(734 um with their gaps) and the corridor do not fit in the 818 um spine. The
cluster has three rows of two SRAMs, against the column at mid-height, from
(1226.40, 990.36) to (1740.00, 1543.84) um:

.. list-table::
   :header-rows: 1

   * - Row
     - SRAMs
     - Orientation
     - Pins face
   * - North
     - Level-1 banks 0 and 1
     - R0
     - South, into the 120 um channel that holds the arbiter, crossbar and lanes
   * - Middle
     - Level-0 copies of lanes 0 and 1
     - MX
     - North, into the same channel
   * - South
     - Level-1 banks 2 and 3
     - MX
     - North, into an 80 um channel of their own

A 40 um gap between the two SRAMs of each row carries the lanes' wires to
banks 2 and 3, and 130 um between the cluster and the corridor carries the
rest round its east end. The cluster spans 554 um, so the dequeue and discard
wires of ``u_quad1`` and ``u_quad2`` cross the spine above and below it. The
farthest partition's request path to the level-0 address pins then has
+2.33 ns at the slow corner (``u_quad3``, flat timing, run 027).

Spare islands stand in the top as in the partition, with the same mix and
ties, one at the centroid of the registers of each of these units:

.. list-table::
   :header-rows: 1

   * - Island
     - Units whose registers place it
     - Place (um)
   * - ``spare_lookup``
     - lookup lanes, level-1 read registers, table-slot stages, result return
     - (1,549, 1,348)
   * - ``spare_arbiter``
     - arbiter
     - (1,318, 1,391)
   * - ``spare_registers``
     - register block and AXI4-Lite slave
     - (1,728, 559)
   * - ``spare_timebase``
     - timebase
     - (1,371, 984)

The four islands hold 116 cells. Every cell count counts them apart, and
``make check-floorplan-rlu_top_compact`` and ``make compact-spares`` hold them
as they hold the partition's.

.. list-table::
   :header-rows: 1

   * - Top ports
     - Side
   * - ``hdr<q>_*``
     - west, at the height of ``u_quad<q>``'s header pins
   * - ``deq<q>_*``, ``dsc<q>_*``
     - east, at the height of ``u_quad<q>``'s dequeue pins
   * - ``clk``, then ``axi_clk``
     - east, side by side at mid-height, between ``u_quad1``'s and
       ``u_quad2``'s dequeue pins
   * - ``s_axi_*``
     - east, at the south-east corner
   * - ``rst_n``, ``axi_rst_n``, scan
     - south
   * - ``rbus_in``
     - north, over the corridor
   * - ``rbus_out``
     - south, under the corridor

Clock structure of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``clk`` and ``axi_clk`` enter the compact top side by side on the east edge
at mid-height, beside the lookup cluster. The chip's clock tree then delivers
both to one place, where the constraints take their rising edges as
coincident. From there the partitions' clock pins lie 0.12 mm and 0.75 mm
north and south of the middle, along the column's east side, and the
read-bus stations, the register block and the timebase lie within 1.1 mm.
The tree is built from ``sg13g2_buf_16`` cells at the root and on the trunk,
so that the long first nets do not slow the edge.

The partitions' clock pins are balanced against the top's ``clk``
registers, as in the frozen top, and ``axi_clk``'s registers at its source.
Each pin and each source takes at most four delay cells in series. Each cell
is the one of ``sg13g2_dlygate4sd3_1``, ``sg13g2_dlygate4sd2_1``,
``sg13g2_dlygate4sd1_1``, ``sg13g2_buf_4`` and ``sg13g2_buf_2`` that leaves
the smaller error at the worse of the slow and the fast corner, because the
delay cells, the partition's tree and the top's tree slow down by different
shares from the fast to the slow corner, and a cell stays only where it makes
that error smaller. The tree stage makes a first balance on the placement's
estimate. The final one is made once the global route's repairs are done,
against the top's registers as they will arrive once routed: in three builds
the routed tree reached them 0.07 to 0.11 ns later at both corners than the
global route's estimate gave, so the targets are 0.09 ns later than that
estimate. One more round of repairs follows, round the added cells. A full
chain that leaves a corner early by more than 0.05 ns stops the flow.

The trees of both tops, as built and measured by ``make compact-clocks``
(run 027), with the metal-only partition in the frozen top:

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen top
     - Compact top
   * - ``clk`` cells from the port to a top register
     - 14
     - 13 to 14
   * - ``clk`` mean latency at the top's registers, slow / fast (ns)
     - 3.566 / 1.709
     - 2.098 / 0.971
   * - Partition registers' mean latency, slow (ns)
     - 3.430 to 3.470
     - 2.110 to 2.181
   * - Delay cells ahead of the partitions' clock pins
     - 3, 3, 6 and 3
     - 2 at each
   * - Delay cells at ``axi_clk``'s port
     - 21
     - 2
   * - Skew between the levels' mean arrivals, slow / fast (ns)
     - 0.136 / 0.219
     - 0.083 / 0.035
   * - ``axi_clk``'s registers against ``clk``'s, slow / fast (ns)
     - -0.090 / -0.235
     - -0.049 / -0.080

The compact top's ``clk`` latency is below release 1.3's 2.45 ns, and the
levels stand within 0.10 ns of each other at both corners. Each nanosecond of
tree outside the common path is derated by 5% for on-chip variation, so a
path whose two ends part near the root takes up to 0.07 ns less derate. The
generated document Clock structure as built gives both trees by clock and
partition pin.

Test
----

All flip-flops are on scan chains, and no chain holds more than 1,500 flops.
A chain keeps to one clock, which gives the top's ``axi_clk`` registers a
separate chain.

.. list-table::
   :header-rows: 1

   * - Chain
     - Holds
     - Flops at most
   * - 0 and 1
     - the top's ``clk`` registers
     - 3,000
   * - 2
     - the top's ``axi_clk`` registers
     - 1,500
   * - 3 + 3q to 5 + 3q
     - the three chains of ``u_quad<q>``
     - 4,500 per partition

Each chain has a pair of top-level scan ports. In the RTL the scan
outputs are driven low, and the chains are stitched in the layout in the
order of placement. In ``test_mode`` the reset synchronizers are bypassed, so
that the reset pins control the flops directly, and the SRAMs are held idle,
since they are not scanned. ``scan_en`` forces all clock gates open.
Shift runs at 25 MHz on both clocks.

Budgets
-------

Request path
~~~~~~~~~~~~

The request path from a partition's request register to the level-0 address
pins, arbitration and crossbar included, is one cycle. It starts in the
farthest partition. At the slow corner, with 5% derate:

.. list-table::
   :header-rows: 1

   * - Segment
     - 117.6 MHz (ns)
     - 130 MHz (ns)
   * - Partition clock to request port, at most (period - outside share - 0.25)
     - 1.15
     - 1.14
   * - Wire to the arbiter, about 1.2 mm, buffered
     - 1.2
     - 1.2
   * - Arbitration and grant
     - 2.0
     - 2.0
   * - Crossbar and wire to the level-0 address pins
     - 1.0
     - 1.0
   * - Memory-enable setup (up to 0.97 ns with slow input edges)
     - 1.0
     - 1.0
   * - Setup uncertainty
     - 0.25
     - 0.25
   * - Total
     - 6.6 of 8.503
     - 6.6 of 7.692

The grant leaves the arbiter at 1.15 + 1.2 + 2.0 = 4.35 ns and returns as
``lkq_ready`` over the same 1.2 mm, arriving at about 5.55 ns. The
partition's input budget for ``lkq_ready`` allows 5.8 ns outside at either
clock, which leaves 0.25 ns spare on this estimate, and the partition keeps
the period - 5.8 - 0.25 ns for the request register's load enable and the
lookup queue's pop (2.45 ns at 117.6 MHz, 1.64 ns at 130 MHz).

Because the grant's round trip outside the partition does not shrink with
the period, the request's outside share follows the period and leaves the
partition the same 1.392 ns at either clock: 7.1 ns outside at 117.6 MHz and
6.3 ns at 130 MHz. A single 6.3 ns share at both clocks would let the
partition launch the request 0.81 ns later at 117.6 MHz and bring the grant
that much closer to its 5.8 ns budget.

Flat timing of both levels measures the loop as built (run 025, slow
corner, each partition's times counted from its own registers' mean clock
arrival). The latest request leaves a partition pin 1.28 ns after that
arrival (``u_quad3``), and the grant reaches the loads of ``u_quad3``'s
``lkq_ready`` 4.52 ns after it, so the top's share of the loop, the clock
difference between the placements included, is 3.24 ns (3.65 ns in run 022,
taken across two placements). A partition that launches at its budget's
limit (1.14 or 1.15 ns) then sees the grant at 4.4 ns, 1.4 ns inside the
5.8 ns budget, at either clock and in the worst placement. Sign-off at each level does not compare the two levels' budgets,
so flat timing across both levels checks this loop.

Partition ports
~~~~~~~~~~~~~~~

Each partition output is driven by a register and each input is captured by
a register, except ``lkq_ready``, ``hdr_in_valid`` and ``hdr_out_ready``. The
last two pass through the header handshake's few gates (buffer enables and
counters) before their registers, well inside the partition's share. The
budgets hold in all four placements. The partition's share is the period
minus the outside share, and the setup uncertainty comes out of it.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Outside (ns)
     - Partition at 117.6 / 130 MHz (ns)
     - Top's share to its port (ns)
   * - ``lkq_valid``, ``lkq_id``, ``lkq_tag``
     - out
     - 7.1 at 117.6 MHz, 6.3 at 130 MHz
     - 1.4 / 1.4
     -
   * - ``lkq_ready``
     - in
     - 5.8
     - 2.7 / 1.9
     -
   * - ``hdr_out_*``, ``hdr_in_ready``
     - out
     - 4.0
     - 4.5 / 3.7
     - 0.6 (port 3.4)
   * - ``hdr_in_*``, ``hdr_out_ready``
     - in
     - 4.5
     - 4.0 / 3.2
     - 1.1 (port 3.4)
   * - ``deq_*`` (with ``deq_done_*``), ``dsc_*``
     - both
     - 6.0
     - 2.5 / 1.7
     - 2.2 (port 3.8)
   * - ``lkr_*``, ``tb_time``, ``cfg_*``
     - both
     - 5.0
     - 3.5 / 2.7
     -
   * - ``rst_n``
     - in
     - 5.0
     - 3.5 / 2.7
     -

The lookup budgets were re-derived for the 130 MHz grade from release 1.2's
layouts timed at 7.692 ns (run 020). At 7.0 ns outside the request outputs
left the partition 0.44 ns, less than a register's clock-to-output and port
buffer. At 6.3 ns outside, ``lkq_ready`` left 1.14 ns to the lookup clock
gates, which are clocked about 0.65 ns before the mean arrival, and they
missed their gating setup by 0.23 ns. The other budgets are unchanged in
nanoseconds, because the logic and wires outside the ports do not get faster
with the clock.

Clock offsets
~~~~~~~~~~~~~

The 64 registers that take the link SRAM's read data (``u_link_sram.a_rdata``
and ``b_rdata``) are clocked after the SRAM's ``A_CLK`` and ``B_CLK`` pins, by
delay buffers (``sg13g2_buf_4``) in front of their clock pins, added after
the tree is built until the registers' mean arrival is 0.30 ns after the
port's clock pin, as estimated at that stage. Since release 1.4 the
read-data clock gates stand in front of those buffers and add their own
delay. In the routed layout of run 025 the offset is 0.39 to 0.40 ns at the
slow corner and 0.16 to 0.17 ns at the fast corner (``link_read_offset_*``
in the flow's final report; 0.27 and 0.10 ns in run 022).

Cause. In release 1.2's layout the port A read at 7.692 ns was 0.231 ns short
(run 020). The macro's access time at the slow corner is 6.913 ns with its
load buffer and derate, the register's setup is 0.407 ns, and the registers
were clocked 0.19 ns before the SRAM's ``A_CLK``, with the clock tree's
derate between the two clock pins on top.

Setup. The offset moves the read's capture edge later by the same amount, so
the read closes with it, at +0.49 ns at 130 MHz (``b_rdata``, run 025;
+0.19 ns in run 022). The registers that the read-data registers feed
launch later by the offset and see a cycle shorter by it. Their paths are
repaired after the tree at 7.692 ns and close with the rest of the
partition, whose worst path at 130 MHz is +0.32 ns (run 025).

Hold. Into these registers, hold is the SRAM's clock-to-output at the fast
corner less the fast-corner offset (0.16 ns), over 2 ns in hand. Their scan
inputs come from chain neighbours clocked near the mean arrival, up to
0.17 ns earlier than these registers at the fast corner. Those paths are
repaired for hold in shift mode after the tree, and the flow's final report
gives +0.043 ns at the fast corner over the whole partition (run 025).

Port registers. None of the 64 registers is a port register, so the port
registers stay at the mean arrival that the budgets count from, and the
offset is inside the partition, so it is the same in all four placements.
Sign-off's clock check holds every register of the partition within 0.5 ns
of the mean arrival, these 64 included, and finds the latest of them
0.383 ns after it at the slow corner (run 025; 0.282 ns in run 022).
The partition's skew in the flow's final report (0.498 ns slow, 0.206 ns
fast) is mostly the spread that the offset adds.

The ``rst_n`` budget covers recovery and removal from the top's synchronizer
beside the lookup cluster.

The dequeue and discard wires cross the 0.9 mm spine, with a port buffer, in
the 2.2 ns between the partition's 6.0 ns and the top ports' 3.8 ns. At the
request path's rate of about 1 ns per mm of buffered wire this leaves about
1 ns. The ``cfg_*`` wires from the register block to ``u_quad0`` are the
longest on the top, about 2.7 mm, and fit the 5.0 ns at the same rate.

Memory reads
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Memory
     - Clock to output (ns)
     - With 5% derate (ns)
     - Left after 0.25 ns uncertainty, 117.6 / 130 MHz (ns)
   * - Link SRAM
     - 6.6
     - 6.9
     - 1.3 / 0.5
   * - Timestamp SRAM
     - 6.3
     - 6.6
     - 1.6 / 0.8
   * - Level-0 and level-1 tables
     - 5.0
     - 5.25
     - 3.0 / 2.2

The link SRAM read is the tightest. After the output register's setup at the
slow corner (about 0.3 ns), about 1.0 ns is left at 117.6 MHz for the wire
from the macro's pins to that register, and about 0.2 ns at 130 MHz, which
is why the register stands next to the macro with no logic in front in the
RTL and, for the 130 MHz grade, is clocked after the macro (see Clock
offsets). The repairs after the tree may still put a buffer on a read-data
net whose load is over its limit.

Hold on SRAM pins
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Pins
     - Hold, slow corner (ns)
     - Hold, fast corner (ns)
   * - Address and enables, all macros
     - 0.85
     - 0.34
   * - Link SRAM data
     - 1.03
     - 0.40

The write data of the link SRAM comes from registers next to the macro, so
each of its 64 data pins (two ports of 32) needs about 0.75 ns of added delay
at the slow corner. That is about 64 delay cells per partition. Address and
enable paths pass through logic that covers part of their hold, and the
router adds delay for the rest.

Throughput
~~~~~~~~~~

A 24-byte packet takes 76.8 ns on a 2.5 Gb/s link, which is 9.0 cycles. One
port therefore brings at most 0.111 headers per cycle.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lookups per cycle
   * - One quad, four ports
     - 0.45
   * - Sixteen ports, needed
     - 1.8
   * - Two lanes, without table accesses
     - 2.0
   * - Two lanes, one table access in 32 cycles (2 x 31/32)
     - 1.94
   * - One partition at ``INFLIGHT`` = 4 (4 lookups per 7-cycle round trip)
     - 0.57
   * - One partition at ``INFLIGHT`` = 8, limited by its request port
     - 1.0

A lookup holds its place in the partition from the edge that loads its
request register. Its result is captured six edges later at the earliest, and
the place can load a new request at the next edge, so a place comes round
every seven cycles. A partition at
``INFLIGHT`` = 4 can therefore issue 0.57 lookups per cycle, above its ports'
0.45. The sustained workload, with table writes at the highest rate, must
show at least 1.8 lookups per cycle at each accepted value of ``INFLIGHT``.
It measured 1.884, 1.913 and 1.916 at 4, 8 and 12 (``make inflight-rates``,
run 003).

Link SRAM ports
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Access
     - Per packet
     - Port-cycles per cycle at 0.45 packets
   * - Enqueue writes (new entry, old tail)
     - 2
     - 0.90
   * - Dequeue or purge read
     - 1
     - 0.45
   * - Total, of 2
     - 3
     - 1.35

The remaining 0.65 port-cycles per cycle serve the scanner's inspection
reads and the free-list traffic, and set the scanner's real purge rate.

A purge also costs its inspection read, one more than a dequeue.

The timestamp SRAM's single port takes the header capture writes first (0.45
per cycle at most). The scanner's reads and the sweep share the rest and take
turns when both want the port. A sweep reads each of the 512 timestamps once
and rewrites the old ones. It lasts at least 1,536 cycles (three per
descriptor) and, with header capture at 0.45 per cycle, the scanner taking
every other access and every timestamp rewritten, at most about 4,800 cycles
(about 9.3 per descriptor). One sweep starts every 4096 ticks, so it uses the
port in under 1% of the cycles at 128 cycles per tick, and in about 40 to 60%
of them at one cycle per tick.

Timestamp sweep
~~~~~~~~~~~~~~~

Each sweep visits every timestamp once. After a visit an age is at most
2^14, and before the next visit it grows by at most the time between two
sweep starts plus the length of one sweep.

.. list-table::
   :header-rows: 1

   * - Cycles per tick
     - Sweep, at most (ticks)
     - Sweep starts apart (ticks)
     - Visits apart, at most (ticks)
     - Age, at most
   * - 128
     - 38
     - 4,096
     - 4,134
     - 20,518
   * - 1
     - 4,800
     - 8,192 (one start is missed)
     - 12,992
     - 29,376

Both are below 2^15 = 32,768, so no age wraps. The sweep lengths are the
estimates above, which hold while header capture writes at most the ports'
0.45 headers per cycle. A long run of headers at one per cycle, at one cycle
per tick, can hold the sweep off for longer. A packet whose age is 2^14 or
less is not rewritten and keeps its exact age. Because each time-to-live is
below 2^14, the rewrite does not change whether a packet is expired.

RTL freeze
----------

The RTL is frozen from the commit that records this section. Its last
change kept timestamp error injection off sweep rewrites. From here on an
RTL change needs a reason from a report, a review or a failing test, and its
commit names that reason. The outlines below are fixed with the RTL.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Die area (um2)
     - Core (um)
     - Ratio
   * - ``rlu_quad``
     - 1360.80 x 680.40
     - 925,888
     - 1339.68 x 657.72
     - 2:1
   * - ``rlu_top``
     - 2300.80 x 2876.00
     - 6,617,101
     - 2296.80 x 2865.24
     - 1.25:1

The partition's outline follows from its synthesized netlist at
``INFLIGHT`` = 12, with each flop counted at the area of its scan flop.

.. list-table::
   :header-rows: 1

   * - Step
     - Value
   * - Standard cells, flops as scan flops
     - 260,934 um2
   * - Link and timestamp SRAMs
     - 195,959 um2
   * - Core area at 53% utilization
     - 862,062 um2
   * - Core height, the square root of half that area, rounded up to whole
       rows of 3.78 um
     - 657.72 um (174 rows)
   * - Die height, with three rows (11.34 um) north and south
     - 680.40 um
   * - Die width, twice the height
     - 1360.80 um
   * - Core width, the die less about 10 um on each side, in whole pairs of
       sites
     - 1339.68 um

The core is 881,134 um2, so the synthesized netlist fills 51.9% of it.
Placement adds buffers, and the placed partition reads 53.5% (run 003), the
starting utilization of the plan.

The top's height is the partition column, four partitions of 680.40 um and
three channels of 40 um, plus 17 um at each end for the corner pins, which
is 2,875.6 um rounded up to 2,876 um. That is more than the plan's 2.84 mm,
because the partition came out 10 um taller than its estimate. The width is
the height divided by 1.25. The channels are placed in whole rows below
their limit, at 37.80 um. The spine east of the column is 920 um wide, so
the 20 um west strip and the 1,360.80 um column leave it close to the
plan's 0.9 mm.

Cell counts
-----------

The counts below are from run 007, the layout of the frozen RTL at
``INFLIGHT`` = 12. A synthesized count is every standard cell of a level's
synthesized netlist. A placed count is every standard cell of its routed
layout except fill, so it also counts the clock tree, the buffers and delay
cells that the layout adds, tie cells and antenna diodes. Neither count
includes the SRAMs or, at the top, the partitions. You can print the tables
with ``python3 checks/cell_units.py LEVEL DEF NETLIST``, given the level's
routed DEF and synthesized netlist.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized
     - Placed
     - Fill cells
     - SRAMs
   * - ``rlu_quad``
     - 9,868
     - 13,152
     - 32,297
     - 2
   * - ``rlu_top``, its own cells
     - 3,018
     - 9,697
     - 166,493
     - 6
   * - Whole design, four partitions and the top
     - 42,490
     - 62,305
     - \-
     - 14

As placed, the whole design has 62,305 cells against the requirements'
estimate of about 70,000, which is 11% fewer. It has the 14 SRAMs of the
estimate: two in each partition, eight in all, and six at the top, which are
the two level-0 copies and the four level-1 banks. The partition is 6% below
its estimate of 14,000, and the top, at 9,697 cells of its own, is 31% below
its estimate.

Cells by unit
~~~~~~~~~~~~~

The netlists name the registers, clock gates and macros of each unit but not
the gates between them. A gate is counted with the unit whose registers or
clock gates it feeds, and with the unit that drives it where it feeds only
macros, partitions or ports. The SEC-DED decoders are the gates that read
only the link SRAM's read registers, the encoders are the gates that feed only
the check bits of a link word register, and the crossbar is the logic that
reads only the partitions' requests and the arbiter's pointer. A gate that
two units share is counted once, with one of them, so the split between
neighbouring units is approximate. The flops and each level's total are
exact. The placed column is lower than the synthesized one for most units,
because the layout's repair takes out synthesis buffers and inverters and
puts in its own, which are counted apart.

.. list-table:: Partition, ``rlu_quad``
   :header-rows: 1

   * - Unit
     - Flops
     - Synthesized
     - Placed
   * - Header capture
     - 193
     - 354
     - 334
   * - Lookup queue
     - 812
     - 1,192
     - 1,164
   * - Link scheduler
     - 176
     - 1,529
     - 1,389
   * - Enqueue
     - 29
     - 248
     - 240
   * - Dequeue
     - 145
     - 548
     - 528
   * - Discard
     - 22
     - 62
     - 59
   * - Queue status
     - 26
     - 326
     - 311
   * - Aging scanner
     - 108
     - 823
     - 773
   * - Free list
     - 192
     - 839
     - 781
   * - Queue state
     - 784
     - 2,459
     - 2,301
   * - Registers
     - 224
     - 810
     - 786
   * - Read registers of the two SRAMs
     - 80
     - 80
     - 80
   * - SEC-DED encoders (three)
     - 0
     - 184
     - 184
   * - SEC-DED decoders (two)
     - 0
     - 294
     - 294
   * - Clock gates
     - 0
     - 115
     - 115
   * - Port buffers
     - 0
     - 0
     - 246
   * - Clock tree
     - 0
     - 0
     - 803
   * - Repair buffers and gates
     - 0
     - 0
     - 2,136
   * - Hold delay cells
     - 0
     - 0
     - 341
   * - Tie cells and constant buffers
     - 0
     - 5
     - 286
   * - Antenna diodes
     - 0
     - 0
     - 1
   * - Total
     - 2,791
     - 9,868
     - 13,152

.. list-table:: Top, ``rlu_top``, its own cells
   :header-rows: 1

   * - Unit
     - Flops
     - Synthesized
     - Placed
   * - Lookup lanes (two)
     - 220
     - 597
     - 570
   * - Arbiter and crossbar
     - 4
     - 41
     - 40
   * - Level-1 read registers and table-slot stages
     - 68
     - 68
     - 68
   * - Result return (four result registers)
     - 44
     - 168
     - 158
   * - Read-bus stations (three of 288 bits)
     - 864
     - 864
     - 864
   * - Timebase
     - 22
     - 76
     - 76
   * - Register block
     - 153
     - 966
     - 900
   * - AXI4-Lite slave
     - 112
     - 207
     - 200
   * - Clock gates and reset synchronizers
     - 4
     - 24
     - 24
   * - Port buffers
     - 0
     - 0
     - 683
   * - Clock tree, with the ``axi_clk`` delay buffers
     - 0
     - 0
     - 411
   * - Repair buffers and gates
     - 0
     - 0
     - 3,540
   * - Hold delay cells
     - 0
     - 0
     - 639
   * - Tie cells and constant buffers
     - 0
     - 7
     - 376
   * - Antenna diodes, most of them on the partitions' nets
     - 0
     - 0
     - 1,148
   * - Total
     - 1,491
     - 3,018
     - 9,697

Every unit that this specification describes is in both netlists at its full
size. The partition's lookup queue has its ``INFLIGHT`` + 4 = 16 entries of
47 bits (752 flops), the queue state keeps all 16 queues (784 flops), and the
free list and the link SRAM serve all 512 descriptors. The top has both
lanes, the arbiter, the four result registers, all six table SRAMs and the
three read-bus stations of 288 flops each. No unit is cut down, and no logic
is added to reach a size.

The top's logic is smaller than its estimate because the lookup pipeline
needs none of the buffering that a lookup engine commonly has:

* No reorder buffer, because every lookup takes six cycles and results return
  in grant order (see Lookup pipeline).
* No result FIFO per partition, because a partition presents at most one
  request per cycle, so at most one result returns to it per cycle, into its
  one result register.
* No queue at the level-1 banks, because the arbiter never grants two lookups
  for one bank and a table access takes a pipeline slot to itself, so no
  access waits for a bank.
* No queue of table accesses, because the AXI4-Lite slave posts one register
  request at a time, and a table access waits for its slot as that request
  (see Table accesses and Resets).

Cell plan
~~~~~~~~~

The cell plan replaces the requirements' estimates with the placed counts of
run 007, rounded to hundreds. ``make check-cells`` holds each level's placed
count within 10% of its plan and fails outside that band. The clock tree and
the repair, hold and port buffers are over a quarter of the partition's
placed cells and over half of the top's, and their number moves with
placement and parasitics while the netlist stays the same. In the work of
run 007, three builds of the same partition netlist with its lookup pins at
different pitches placed 13,152 to 13,536 cells. The synthesized count
repeats exactly for the same RTL, so ``make check-cells`` also holds it
within 2% of the table above, which a change that removes a unit's logic
fails. The released layout (run 011) has 9,741 cells at the top, since
the top's tree and repairs were redone with the partition's corrected timing
views, and the partition's count is unchanged. The layout of run 015, with
the scanner region and the spare islands, places 13,196 cells in the
partition and 9,452 at the top, 62,236 in the whole design (``make
check-cells`` in runs 016 and 017; run 015's record first gave the top
9,974). The
partition's 145 spare cells, 580 in the design, are counted apart: they
serve no function, and ``make check-cells`` leaves them out of the placed
count and names their number.

.. list-table::
   :header-rows: 1

   * - Level
     - Requirements' estimate
     - Plan, placed
     - Band of ``make check-cells``
     - Placed, run 007
   * - ``rlu_quad``
     - about 14,000
     - 13,200
     - 11,880 to 14,520
     - 13,152
   * - ``rlu_top``, its own cells
     - about 14,000
     - 9,700
     - 8,730 to 10,670
     - 9,697
   * - Whole design
     - about 70,000
     - 62,500
     - \-
     - 62,305

ECO: maintenance packets
------------------------

After the ECO, maintenance packets (transaction type 8) are never aged. The
change is in the aging scanner, and the partition's outline and pins stay
as they were signed off. The requirements place the change beside the
timestamp SRAM. The ECO's edit puts every new cell into the scanner's
group, so legalization places it in the scanner region (see Scanner
region). A new register behind the inspection's clock gate starts at the
gate, so that the gate's unbuffered output reaches it over a short net.
The new registers' resets get buffers of their own
(``eco_reset_buffer_*``, ``sg13g2_buf_4``), one for each group of at most
eight registers, at the group's centroid. Each hangs from the net that
drives the reset tree's leaf buffer nearest to it, at the same depth of the
tree as that leaf buffer, so no frozen leaf takes a new load and the frozen
registers' recovery stays as it was. These buffers are the one kind of cell
in the scanner region that the reset tree, from outside the region, drives.
The centroid of the ECO's added cells must lie within 100 um of the
timestamp SRAM's box and every added cell within 200 um, Manhattan. In run
022 the patch's 93 cells and the 4 reset buffers all stand in the region,
most of them in its strip in the notch, with their centroid 63 um from the
SRAM's box and the farthest 98 um from it. ``make placement-facts``
measures both figures and fails when either is missed.
The RTL change and the testbench and model changes are patches to the
frozen sources, and the ECO is placed and routed on the frozen partition's
routed database.

Two things change in the scanner:

- The purge term is true only when the inspected entry is correctable and
  its corrected transaction type is not 8.
- Each queue has an exempt bit. It is set when the purge term refuses a
  head that has not changed since its inspection began, which is a
  maintenance head or a head whose link word is uncorrectable. It is cleared
  when the queue's head changes and by a core reset. At a queue that is
  marked and exempt, the scanner makes no inspection read and goes on to the
  next queue.

A refused head is therefore inspected once for as long as it stays the head.
Without the exempt bit it would be inspected on every visit, and the queues
that the scanner visits just after it would always find that inspection in
progress, so that their expired heads were never purged. The frozen design
has this fault for an uncorrectable head, which stays until a dequeue stops
its queue, and the ECO removes it there too.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome after the ECO
   * - Maintenance head past its time-to-live
     - Marked, inspected once and refused. No discard is reported, no credit
       is reserved and the queue is never busy because of it. It leaves only
       by a dequeue, which returns it with type 8. The sweep cuts its
       timestamp to an age of 2^14, so the age never wraps.
   * - Packets queued behind a maintenance head
     - Not aged while the maintenance head stays, as for any head that cannot
       be purged. The sweep keeps their ages from wrapping. Once the head
       leaves, each of them is expired as soon as it becomes the head and is
       purged in turn, one per inspection.
   * - Maintenance head with a timestamp parity error
     - Marked, and counted in ``ERR_STAT`` bits 31:16 as before. Not purged.
   * - Head whose link word is uncorrectable, of any type
     - The term is false, as in the frozen design, and the head is now
       inspected once. The next dequeue stops the queue with status 3.
   * - Maintenance head with a corrected single-bit error
     - The corrected type decides, so a single-bit upset never changes the
       outcome.
   * - Maintenance packet enqueued while an inspection or purge of its queue
       is in flight
     - The head-operation rules apply unchanged. An inspection whose head
       changed decides nothing, and a purge that empties the queue makes the
       new packet head and tail with its mark and exempt bit clear.
   * - Time-to-live written in mid-traffic
     - As in the frozen design. The exempt bit does not depend on the
       time-to-live, so a refused head stays exempt after any change.
   * - Core reset
     - Clears every exempt bit with the queue state.

Note that a maintenance head that the output scheduler never dequeues holds
its queue for good. The packets behind it are never purged, the quad's
descriptors can run out, and header capture then refuses headers on all four
of its ports. The output scheduler must therefore serve maintenance heads
like any other.

``ERR_INJ`` bits 5:0 = 0x1F flip check bits ``c[4:0]``, which is the column
of data bit 25, the top bit of the type. The decoder then corrects type 0 to
8 and type 8 to 0, so an injected packet is taken as a maintenance packet, or
as an ordinary one, while its word holds the flip. When another packet joins
the queue before the flipped entry is read, the rewrite of the old tail
restores the word. A purge already decided on the flipped type still goes
ahead. A single-bit upset in service can't do this, because correction
returns the type that was written.

Each refused head costs one inspection read of the link SRAM. This adds at
most one read for each maintenance packet to the traffic in Link SRAM ports.
That inspection holds off the other queues' inspections like a purge, so each
head that the term refuses adds up to one round, 32 cycles, to the purge delay
of a head that waits meanwhile (see Purge delay). No head is inspected twice,
so the delay no longer depends on the absence of marked uncorrectable heads.

Metal-only change: doorbell packets
-----------------------------------

After the metal-only change, doorbell packets (transaction type 10, as the
link entry reads after correction) are never aged either, because they carry
interrupts. The purge term is true only when the inspected entry is
correctable and its corrected type is neither 8 nor 10. Everything else in
ECO: maintenance packets holds for doorbells as written for maintenance
packets: a refused doorbell is marked, inspected once and passed over by its
exempt bit until it leaves, its timestamp parity error is counted in
``ERR_STAT`` bits 31:16 and not purged, and the sweep keeps the ages of the
packets behind it from wrapping. A doorbell that the output scheduler never
dequeues holds its queue for good, so doorbells must be served like any
other packet.

The ``ERR_INJ`` 0x1F injection flips the column of type bit 3, so the
decoder reads type 2 as 10 and type 10 as 2 while the word holds the flip.
An injected type-2 packet is then refused as a doorbell and adds a round to
the purge delay, and an injected doorbell is purged as type 2 and adds 32
cycles like any other purge.

The change is made in metal and vias only, on the ECO partition's final
database, whose base layers are taken as fixed. Types 8 and 10 differ only in
bit 1, so the refusal's type decode needs no new gate: it drops bit 1. In the
ECO's netlist the decode is ``eco_cell_7``, a NAND4 of type bit 3
(``u_aging.inspected_entry[25]``) and the complements of bits 1, 2 and 0
(``eco_net_3``, ``eco_net_4`` and ``eco_net_5``, the Q_N outputs of
``u_aging.inspected_entry[23]``, ``[24]`` and ``[22]``). Its output
``eco_net_6`` is the complement of the refused type, and ``eco_cell_9``
joins it with the uncorrectable flag's complement into the refusal
``eco_net_8``, which feeds the exempt bits and the purge decision. The patch
numbers its cells and nets anew whenever the frozen netlist changes, and
these names are those of release 1.6. The
edit moves the NAND4's B input from ``eco_net_3`` to the tie-high cell of the
scanner's spare island (``spare_scanner_28``), and leaves the now unread Q_N
of ``u_aging.inspected_entry[23]`` open. The edit list is
``metal/edit.txt``, and *Youngberry-RLU integration guide*, section Spare
cells, gives the procedure and what the islands can still take.

The new wire runs about 50 um from the tie cell, east of the scanner island,
to the NAND4, on Metal2 to Metal5. The router also rerouted type bit 3's net,
whose pin on the NAND4 stands beside the moved one. Every cell, fill cell
and pin stays where it was, and TopMetal1, TopMetal2 and their vias, which
carry the supply grid, are unchanged.
