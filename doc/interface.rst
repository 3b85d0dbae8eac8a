Youngberry-RLU interface
========================

This page describes everything that you can see at the ports of ``rlu_top``
and of its partition ``rlu_quad``, and every register. It gives each format,
each handshake and the outcome wherever two requests can meet on one address
or resource. The plan, the pipeline and the derivations are in the
specification (*Youngberry-RLU specification*).

All times are in cycles of ``clk`` unless a port is on ``axi_clk``. A port
sampled "at an edge" is sampled at a rising edge of its clock.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 117.6 MHz (8.503 ns) in function, 25 MHz in scan shift.
   * - ``axi_clk``
     - in
     - ``clk`` divided by two outside. Each rising edge coincides with a
       rising edge of ``clk``.
   * - ``rst_n``
     - in
     - Core reset, active low. Resets the lookup pipeline, the register block
       on ``clk``, the timebase and all four partitions.
   * - ``axi_rst_n``
     - in
     - AXI4-Lite reset, active low. Resets the AXI4-Lite slave alone.

Each reset pin is synchronized in its own domain, for its assertion as well as
its release. The AXI4-Lite reset therefore takes effect at the second rising
edge of ``axi_clk`` after ``axi_rst_n`` falls, and the slave leaves reset at
the second rising edge after the pin rises. The core reset is synchronized on
``clk`` in the same way and then reaches the core at the ``clk`` edge after
the next ``axi_clk`` edge, so that the slave stops taking transfers first. If
``rst_n`` falls in ``clk`` cycle n, the synchronizer holds the request from
edge n + 2, the first ``axi_clk`` edge after that is edge n + 3 or n + 4, and
the core reset takes effect at the edge after it, edge n + 4 or n + 5. The
core leaves reset the same number of edges after ``rst_n`` rises. Hold a reset
pin low for at least four cycles of its clock. In ``test_mode`` both
synchronizers are bypassed, and the pins reach the flops directly.

A core reset (``rst_n`` alone) has these effects:

* Every queue is emptied and all 512 descriptors of each partition are free.
  Headers, lookups, dequeue commands and discards in progress are lost, and no
  response is given for them.
* The partition registers, the top registers, the error record and the
  timebase return to their reset values. The route tables keep their contents,
  because SRAMs are not reset.
* The AXI4-Lite slave keeps running. Its ready outputs are registers on
  ``axi_clk``. ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` fall
  at the ``axi_clk`` edge that sees the synchronized request, one ``clk``
  cycle before the core reset takes effect, and stay low until the first
  ``axi_clk`` edge after the core leaves reset. No transfer is therefore
  accepted while the core is in reset. A transfer that the slave accepted at
  that edge or before it and that has not been answered is answered with
  SLVERR (read data 0), whether or not the core had carried it out. A write of which only the address or only the data had been
  accepted is answered with SLVERR once the other half has been accepted, and
  is not carried out.
* The partitions drive no header response, lookup, dequeue response, status
  event, discard or credit while in reset. After reset each partition returns
  its four dequeue command credits (see Dequeue). After a core reset the
  buffer manager counts the quad's discard credits from zero and grants them
  again, because the quad has lost those that it held. The output scheduler
  reports no done for a descriptor dequeued before the reset.

An AXI4-Lite reset (``axi_rst_n`` alone) has these effects:

* The slave drops every transfer that it holds, answered or not. The core goes
  on. A write that had reached the core completes in full. A write that had
  not reached the core never happens. A write is never carried out in part.
* The slave holds its ready outputs low while in reset, and drives
  ``s_axi_bvalid`` and ``s_axi_rvalid`` low.
* A response that the core produces for a request from before the reset is
  dropped, so the first read after the reset always returns the data of that
  read.

After either reset ends, a transfer offered in the first ``axi_clk`` cycle is
accepted and answered as usual.

Top-level ports
---------------

Header interface (west), one for each quad ``q`` of 0 to 3:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``hdr<q>_in_valid``
     - in
     - 1
     - Header offered. An offered header may be changed or withdrawn until
       it is taken.
   * - ``hdr<q>_in_ready``
     - out
     - 1
     - Header accepted at an edge where both are high.
   * - ``hdr<q>_in_data``
     - in
     - 40
     - Header, format below.
   * - ``hdr<q>_out_valid``
     - out
     - 1
     - Header response offered.
   * - ``hdr<q>_out_ready``
     - in
     - 1
     - Response taken at an edge where both are high.
   * - ``hdr<q>_out_data``
     - out
     - 20
     - Header response, format below.

Dequeue and discard interfaces (east), one for each quad ``q``:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``deq<q>_cmd_valid``
     - in
     - 1
     - Dequeue command, one cycle each. Needs a credit.
   * - ``deq<q>_cmd_queue``
     - in
     - 4
     - Queue of the command.
   * - ``deq<q>_cmd_credit``
     - out
     - 1
     - Returns one command credit.
   * - ``deq<q>_rsp_valid``
     - out
     - 1
     - Dequeue response, one cycle each, no back-pressure.
   * - ``deq<q>_rsp_data``
     - out
     - 28
     - Dequeue response, format below.
   * - ``deq<q>_stat_valid``
     - out
     - 1
     - Queue status event.
   * - ``deq<q>_stat_queue``
     - out
     - 4
     - Queue of the event.
   * - ``deq<q>_stat_nonempty``
     - out
     - 1
     - 1 when the queue has become non-empty, 0 when it has become empty.
   * - ``deq<q>_done_valid``
     - in
     - 1
     - The packet of a dequeued descriptor has been read from the buffer.
   * - ``deq<q>_done_desc``
     - in
     - 9
     - The descriptor whose packet has been read.
   * - ``dsc<q>_valid``
     - out
     - 1
     - Discard report, one cycle each, one credit each.
   * - ``dsc<q>_data``
     - out
     - 16
     - Discard report, format below.
   * - ``dsc<q>_credit``
     - in
     - 1
     - Grants one discard credit.

Packet buffer read bus:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``rbus_in``
     - in
     - 288
     - Read bus from the packet buffer (north edge).
   * - ``rbus_out``
     - out
     - 288
     - The same bus, exactly three cycles later (south edge).

AXI4-Lite slave on ``axi_clk`` (south-east corner). The ports follow the
AXI4-Lite protocol. There are no protection ports.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1
   * - ``s_axi_awaddr``
     - in
     - 16
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1
   * - ``s_axi_wdata``
     - in
     - 32
   * - ``s_axi_wstrb``
     - in
     - 4
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1
   * - ``s_axi_bresp``
     - out
     - 2
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1
   * - ``s_axi_araddr``
     - in
     - 16
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1
   * - ``s_axi_rdata``
     - out
     - 32
   * - ``s_axi_rresp``
     - out
     - 2

Scan (south edge), used only in the ``shift`` mode:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``scan_en``
     - in
     - 1
     - Shift enable. Also forces every clock gate open.
   * - ``test_mode``
     - in
     - 1
     - Bypasses the reset synchronizers and holds every SRAM idle.
   * - ``scan_in``
     - in
     - 15
     - Chain inputs.
   * - ``scan_out``
     - out
     - 15
     - Chain outputs.

Chains 0 and 1 hold the top's ``clk`` registers, chain 2 its ``axi_clk``
registers, and chains ``3 + 3q`` to ``5 + 3q`` the three chains of ``u_quad<q>``.
In the RTL the scan outputs are driven low. The chains are stitched in the
layout.

Header format
-------------

``hdr<q>_in_data``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 39:38
     - Ingress port within the quad
   * - 37:36
     - Priority
   * - 35:32
     - Transaction type (the RapidIO format type; 8 is maintenance, 10 is
       doorbell)
   * - 31:16
     - Destination ID
   * - 15:9
     - Length in 32-bit words
   * - 8
     - Parity, so that the 40 bits hold an even number of ones
   * - 7:0
     - Tag, returned in the response

``hdr<q>_out_data``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 19
     - 1: accepted, 0: refused
   * - 18:17
     - Ingress port of the header
   * - 16:8
     - Accepted: the descriptor. Refused: reason in bits 9:8 (0: no free
       descriptor, 1: header parity error), bits 16:10 zero
   * - 7:0
     - Tag of the header

Every header taken at the port gets exactly one response, in the order in
which the headers were taken. A header that leaves the input buffer at once
is answered three cycles after it was taken (a header taken at the edge that
ends cycle 0 is answered in cycle 3). It is answered later only by the cycles
that it waits in the buffer or that responses ahead of it wait to be taken.
An accepted header takes a free descriptor, records the
arrival time and then has its destination ID looked up. A refused header takes
nothing and is not looked up. A header with a parity error is refused with
reason 1, whether or not a descriptor is free.

The header goes to queue ``{ingress port, priority}`` (queue number = 4 x port
+ priority) with the destination port of the lookup, or is reported on the
discard port when the lookup misses or meets a table error, or when its queue
is stopped (see Link errors). Headers that go to one queue enter it in the
order in which they were accepted.

An accepted header is in its queue, counted in its depth and linked as its
tail, nine cycles after its response when nothing in the quad is ahead of it
(a header answered in cycle 3 is in its queue from cycle 12). Once the header
has left the input buffer, responses waiting to be taken do not delay its
entry, which can then come before its own response. The header enters its
queue later when its lookup waits for a grant behind other quads or a table
access, when headers ahead of it are still being looked up or enqueued, when a
route discard ahead of it waits (see Discard), or when the link SRAM's write
buffer has no room for its two words.

``hdr<q>_in_ready`` is driven by a register. The quad holds up to two headers
in an input buffer and drives ready low while both places are taken. A header
leaves the buffer, at most one per cycle, when the lookup queue and the
four-entry response buffer have room and the free list can either give a
descriptor or report that none is left. Ready therefore falls when the lookup
queue or the response path is full, and for a few cycles while the free list
refills its cache. The quad accepts at most one header per cycle. With
``hdr<q>_out_ready`` held low the quad takes at most seven headers: four in
the response buffer, one in the response register and two in the input
buffer.

Lookup
------

Bits 15:8 of the destination ID index the level-0 table (256 entries, kept in
two copies). Its entry gives an output port, a miss, or one of four level-1
tables. Bits 7:0 then index that level-1 table (256 entries each). Bank
``id[1:0]`` holds level-1 entries ``{table, id[7:2]}``.

Level-0 entry (15 bits, plus a parity bit that the hardware keeps):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 14:13
     - Kind. 0: miss, 1: output port in bits 3:0, 2: level-1 table in bits
       1:0, 3: miss
   * - 12:4
     - Stored, not used by the lookup
   * - 3:0
     - Output port, or level-1 table in bits 1:0

Level-1 entry (15 bits, plus parity):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 14
     - Valid. 0: miss
   * - 13:4
     - Stored, not used by the lookup
   * - 3:0
     - Output port

Each stored word is 16 bits: the entry in bits 14:0 and, in bit 15, the
parity bit that makes the 16 bits hold an even number of ones. A lookup that
reads a word with odd parity ends with a table error, and the first such
error is recorded in ``TBL_ERR``. Errors are recorded in the order of the
lookups that found them, whether in level 0 or level 1, so the first error is
that of the oldest lookup. Of two lookups that started in one cycle, the one on
lane 0 counts first.

Two lanes serve lookups, lane 0 reading level-0 copy 0 and lane 1 copy 1. At
most two lookups start in a cycle, never two whose destination IDs have equal
bits 1:0, and the arbitration among the four quads is round robin. The first
request in round-robin order takes lane 0, and lane 1 takes the next request
after it whose level-1 bank differs. The round-robin pointer then moves to the
quad after the last one granted. A lookup whose level-0 entry is bad in one
copy ends with a table error on the lane that reads that copy, and with the
entry's result on the other lane. Apart from that outcome, the lane shows at
the ports only in the source field of ``TBL_ERR``.

A table access from the register port takes a cycle in which no lookup starts,
at most once in 32 cycles. A lookup that starts before a table write sees the
old entry, and one that starts after it sees the new one. Which lookups start
before a write is not visible at the ports, so the order between a table
write and lookups of the same entry issued at about the same time is free.
A table write has reached the tables when its response is given, so a header
taken after the response is looked up in the new entry.

The table SRAMs are not reset, so after power-up every entry holds arbitrary
bits. A header can carry any destination ID, so write these entries before
the first header:

* Every level-0 entry, ``L0[0]`` to ``L0[255]``. One write of ``L0[i]`` sets
  bits 14:0 of both copies in one table slot, and the hardware sets the
  parity bit of each copy. There is no write to one copy alone. The parity
  bit of a copy whose bit in the top's ``ERR_INJ`` is set is written
  flipped.
* Every entry of each level-1 table that a written level-0 entry selects,
  ``L1[256 x t]`` to ``L1[256 x t + 255]`` for table t.

When you later make a level-0 entry select another table, write that table's
256 entries first. A core reset keeps the tables.

A lookup of an entry that was never written uses whatever bits the SRAM
holds. A word with odd parity ends the lookup with a table error (discard
reason 2, recorded in ``TBL_ERR``). A word with even parity is used as an
entry, so the header misses (discard reason 1), enters its queue with an
arbitrary output port, or goes on to a level-1 entry that may itself be
unwritten. The two level-0 copies can hold different bits, so lookups of one
ID can end differently on the two lanes. The header is still answered and
leaves by a dequeue, purge or discard like any other. In a four-state
simulation the entry reads as unknown, which spreads to the quad's
``hdr<q>_in_ready`` and ``dsc<q>_valid`` and stays there.

Dequeue
-------

The output scheduler holds a credit count for each quad, zero while the core
is in reset. After reset the quad pulses ``deq<q>_cmd_credit`` four times,
once a cycle, which gives the scheduler four credits. The scheduler may send a
command only while it holds a credit, and each command uses one. The quad
returns a credit for every command once it has taken it from its command
buffer, four cycles after the command at the earliest.

Every command gets exactly one response, in command order. The response comes
six cycles after its command at the earliest (a command in cycle 0 is answered
in cycle 6), for an empty or stopped queue as well. It comes later when a
command ahead of it waits, when an earlier dequeue or purge of the same queue
is still reading its head, when an enqueue to the queue or a rewrite of its
head entry is still to be written, or when a purge goes first. A command for
an empty queue that meets such an enqueue is answered with the enqueued
packet. ``deq<q>_rsp_data``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 27:26
     - Status. 0: packet, 1: queue empty, 2: packet whose link entry had a
       corrected single-bit error, 3: queue stopped
   * - 25:22
     - Transaction type
   * - 21:20
     - Priority
   * - 19:16
     - Destination port
   * - 15:9
     - Length in 32-bit words
   * - 8:0
     - Descriptor

With status 1 or 3, bits 25:0 are zero. A dequeue takes the head of the queue,
the oldest packet in it. The descriptor stays allocated until the scheduler
reports on ``deq<q>_done_valid`` and ``deq<q>_done_desc`` that the packet has
been read from the buffer. Report every dequeued descriptor exactly once. A
report for a descriptor that is not waiting for one is not detected and
corrupts the free list.

A status event reports a change of a queue between empty and non-empty. For
each queue, events alternate between non-empty and empty, and the last event
always gives the queue's present state within 20 cycles of a change, whether
the queue filled or emptied. A queue
that becomes non-empty and empty again between two events may be reported
not at all. A stopped queue is reported as non-empty. At most one event is
given per cycle. When a dequeue empties a queue, the event comes one cycle
after the dequeue response at the earliest.

Discard
-------

The quad holds a discard credit count, zero after reset. Each
``dsc<q>_credit`` pulse adds one, and at most 8 may be outstanding. Each
report uses one credit. ``dsc<q>_data``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:13
     - Reason. 0: aged, 1: route miss, 2: table error, 3: timestamp parity
       error, 4: queue stopped
   * - 12:9
     - Queue (for reasons 1, 2 and 4, the queue that the header would have
       entered)
   * - 8:0
     - Descriptor

A discarded descriptor is free again once its report has been given. A route
miss, table error or header for a stopped queue that finds no credit waits
for one, and the lookup queue
waits behind it. It also waits while a purge is being decided, or has been
decided and not yet reported, since the purge holds a credit of its own.

Aging
-----

The timebase counts ticks of ``TB_DIV + 1`` cycles (128 after reset) in a
15-bit time that wraps. Each accepted header records the time at which it
leaves the quad's input buffer. A quad sees the time one cycle after the
timebase, so a header that leaves the buffer at once records the value that
``TB_TIME`` had in the cycle in which the header was taken at the port. Ages
are measured against the same copy of the time. The age of a packet is the
present time minus its arrival time, modulo 2^15.

The aging scanner visits the heads of the queues that are non-empty and not
stopped, in turn. It marks a queue expired when its head's age is greater than
the time-to-live of the queue's priority (``TTL<p>``), or when the head's
timestamp has a parity error. The mark stays until the head changes. A marked
queue's head is purged when a discard credit is available and the purge is
allowed for the head's link entry. The scanner carries on with other queues
while a purge waits. A purge removes the head, reports it with reason 0 (or 3
for a parity error) and frees the descriptor. A head that was dequeued in the
meantime is not purged.

A head is purged at most 100 cycles after its age passes the time-to-live,
counting only cycles in which the quad holds a discard credit. Each other
purge of the quad in that time adds up to 32 cycles, and each header accepted
or done report given adds one. In the frozen design this holds only while no
marked head of the quad has an uncorrectable link entry (see below). The
derivation is in *Youngberry-RLU specification*, section Purge delay.

A head that cannot be purged holds the aging of the packets behind it until it
leaves the queue. So that an age never wraps back to young meanwhile, the
scanner sweeps all 512 timestamps each time the time reaches a multiple of
4096 ticks, and rewrites every one with good parity whose age is greater than
2^14 to an age of exactly 2^14. A sweep that is still running at such a time
finishes first, and the next one starts at the following multiple. A packet
that has waited more than 2^14 ticks behind such a head is therefore expired
as soon as it becomes the head, since a time-to-live is at most 2^14 - 1. A
sweep rewrite never overwrites the timestamp of a header accepted during the
sweep.

In the frozen design a purge is allowed unless the head's link entry has an
uncorrectable error. Such a queue stays marked, the scanner reads its head's
link entry again on later visits, and the queue is stopped by its next
dequeue.

After the ECO, a purge is also refused for a maintenance packet (transaction
type 8, as the link entry reads after correction). A refused head, whether a
maintenance packet or an uncorrectable entry, is read once and then passed
over until it leaves its queue, so the other queues' expired heads are
purged meanwhile. That one reading adds up to 32 cycles to the purge delay
above, like a purge. A maintenance packet is never purged, for its age or for a
timestamp parity error, which is still counted in ``ERR_STAT``. It leaves
only by a dequeue, and the packets queued behind it are aged only once it
has left. The output scheduler must therefore dequeue maintenance packets
like any other.

After the metal-only change, a doorbell packet (transaction type 10, as the
link entry reads after correction) is refused exactly like a maintenance
packet. Doorbells carry interrupts, so they are never purged, for their age
or for a timestamp parity error, which is still counted in ``ERR_STAT``. A
refused doorbell is read once and adds up to 32 cycles to the purge delay,
as a maintenance packet does. The output scheduler must dequeue doorbells
like any other packet.

Link errors
-----------

Each link entry is protected by a (32,26) SEC-DED code. A single-bit error is
corrected, counted in ``ERR_STAT`` and reported in the dequeue response's
status. An uncorrectable entry met by a dequeue or purge stops that queue. The
dequeue is answered with status 3 and no next pointer is taken from the entry.
Every later command for the queue is answered with status 3, the queue is
reported non-empty, and the queue's bit in ``QSTOP`` is set. A header for a
stopped queue is still accepted, and once its lookup hits it is reported on
the discard port with reason 4 (queue stopped) and its descriptor is freed.
Only a header whose lookup ended no later than the stopping dequeue can still
join the queue, so a stopped queue gains at most one descriptor after its
stop. The descriptors that the queue held when it stopped stay in it. The
scanner's inspection finds an uncorrectable head before any purge and then
does not purge it (see Aging). A purge that meets one all the same stops the
queue, gives no report and keeps its discard credit.

An uncorrectable entry met while taking a descriptor from the free list stops
the free list and sets ``QSTOP`` bit 16. The descriptor whose entry was read
is handed out as usual, and the descriptors behind it stay on the stopped
list. Descriptors freed after the stop still go back to the allocation cache
while it has room, and headers are accepted while it holds descriptors. A
descriptor freed while the cache is full is set aside.

The descriptors of a stopped queue, those left on a stopped free list and
those set aside are not reused until the next core reset, which is how
software recovers them. ``FREE`` goes on counting the last two kinds as free.
Other queues are not affected.

When ``ERR_INJ`` bit 6 is set, the check bits that bits 5:0 select are flipped
in the next new entry that an enqueue writes or in the next link word that the
free list writes, whichever comes first, and in the enqueue's entry when both
come in one cycle. The rewrite of a queue's old tail is never altered. It
rebuilds the word from the tail's fields, so a flipped entry is written clean
again when another packet joins the queue behind it before the entry is read.
A dequeue or purge shows the flip only if it reads the entry before the next
packet of the queue is enqueued, which happens some cycles after that
packet's header is accepted. To give the flip to the packet of a chosen
header, arm ``ERR_INJ`` while no other header of the quad is being looked up,
and free no descriptor (by a done report, purge or discard) until that header
is enqueued, because a freed descriptor that goes onto the free list can take
the flip first.

Registers
---------

The AXI4-Lite slave decodes 16-bit byte addresses. Every register is 32 bits
wide. A write with ``s_axi_wstrb`` other than ``4'b1111``, and any access to
an address not listed here (an address that is not a multiple of 4
included), is answered with SLVERR and has no effect; a read of such an
address returns 0. A write to a read-only register is answered OKAY and has
no effect. Unused bits read as 0. Writes and reads are
carried out in the order in which the slave accepts them, and a write and a
read accepted at the same edge are carried out write first. A write counts as
accepted at the later of its address and data handshakes.

Top registers:

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x0000
     - ``TB_TIME``
     - RO
     - 0
     - Bits 14:0: the present time.
   * - 0x0004
     - ``TB_DIV``
     - RW
     - 127
     - Bits 6:0: cycles per tick, minus one. A write applies to the tick in
       progress, which ends once it has lasted the new number of cycles per
       tick, or at once if it has already lasted longer.
   * - 0x0008
     - ``TBL_ERR``
     - RW1C
     - 0
     - First table parity error seen by a lookup. Bit 31: valid. Bits 17:16:
       source (0: level-0 copy 0, 1: level-0 copy 1, 2: level 1). Bits 9:0:
       level-0 index in bits 7:0, or level-1 window index
       ``256 x table + id[7:0]``. A write of 1 to bit 31 clears the whole
       register. An error found in the cycle of that write is recorded.
   * - 0x000C
     - ``ERR_INJ``
     - RW
     - 0
     - Bit 0: flip the parity bit of the next level-0 write in copy 0. Bit 1:
       the same for copy 1. Bit 2: the next level-1 write. Each bit clears
       when it has been used.
   * - 0x0010
     - ``LOOKUPS``
     - RO
     - 0
     - Lookups started, modulo 2^32.
   * - 0x1000 + 4i
     - ``L0[i]``
     - RW
     - (SRAM)
     - Level-0 entry i, for i of 0 to 255. A write sets bits 14:0 of both
       copies. A read returns copy 0 in bits 14:0, its parity error flag in
       bit 15, copy 1 in bits 30:16 and its flag in bit 31.
   * - 0x2000 + 4j
     - ``L1[j]``
     - RW
     - (SRAM)
     - Level-1 window index j = 256 x table + low byte of the ID, for j of 0
       to 1023. A write sets bits 14:0, a read returns them with the parity
       error flag in bit 15.
   * - 0x4000 + 0x400q + 4r
     - partition q, register r
     - 
     - 
     - The registers of ``u_quad<q>`` below, r of 0 to 255.

Partition registers (register number r):

.. list-table::
   :header-rows: 1

   * - r
     - Name
     - Access
     - Reset
     - Description
   * - 0 to 3
     - ``TTL<p>``
     - RW
     - 0x3FFF
     - Bits 13:0: time-to-live of priority p, in ticks.
   * - 4
     - ``ERR_INJ``
     - RW
     - 0
     - Bits 5:0: link check bits to flip. Bit 6: flip them in the next new
       queue entry or free-list word written (see Link errors). Bit 8: flip
       the parity bit of the next timestamp that header capture writes (sweep
       rewrites are never altered). Bits 6 and 8 clear when used.
   * - 5
     - ``ERR_STAT``
     - RO
     - 0
     - Bits 15:0: corrected link errors met by reads that remove an entry
       (dequeue, purge, free-list refill), saturating. Bits 31:16: timestamp
       parity errors found by the scanner at a queue head, saturating.
   * - 6
     - ``QSTOP``
     - RO
     - 0
     - Bits 15:0: stopped queues. Bit 16: free list stopped.
   * - 7
     - ``FREE``
     - RO
     - 512
     - Bits 9:0: free descriptors, counting those held by a stopped free
       list (see Link errors).
   * - 8
     - ``COUNT_HDR``
     - RO
     - 0
     - Bits 15:0: headers accepted, bits 31:16: headers refused, wrapping.
   * - 9
     - ``COUNT_DEQ``
     - RO
     - 0
     - Bits 15:0: packets dequeued, bits 31:16: packets purged, wrapping.
   * - 16 to 31
     - ``QDEPTH<n>``
     - RO
     - 0
     - Bits 9:0: packets in queue n = r - 16.

Any other r reads 0 and ignores writes. The partition registers are reached
over the ``cfg_*`` bus, which adds a few cycles to an access. A write to a
register takes effect at one edge, the edge that ends the cycle after the
request on ``cfg_*``. Whether a header, dequeue or purge that happens in the
same cycle sees the old or the new value is free.

Partition ports
---------------

``rlu_quad`` has these ports. Each output is driven by a register and each
input is captured by a register, with two exceptions. ``lkq_ready`` drives
only clock-gate enables, as below. ``hdr_in_valid`` and ``hdr_out_ready`` pass
through the handshake's few gates (the buffer's write and read enables and
counters) before their registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Core clock and the top's synchronized core reset.
   * - ``hdr_in_*``, ``hdr_out_*``
     - 
     - 
     - As ``hdr<q>_*`` above.
   * - ``lkq_valid``
     - out
     - 1
     - Lookup request, held until granted.
   * - ``lkq_ready``
     - in
     - 1
     - Grant, combinational in the same cycle. Drives only the request
       register's load enable and the lookup queue's pop.
   * - ``lkq_id``
     - out
     - 16
     - Destination ID.
   * - ``lkq_tag``
     - out
     - 4
     - Lookup queue entry.
   * - ``lkr_valid``
     - in
     - 1
     - Lookup result. For a request granted in cycle 0 (``lkq_ready`` high),
       ``lkr_valid`` is high in cycle 5 and is captured at the edge that
       ends cycle 5.
   * - ``lkr_tag``
     - in
     - 4
     - Tag of the request.
   * - ``lkr_port``
     - in
     - 4
     - Output port.
   * - ``lkr_status``
     - in
     - 2
     - 0: hit, 1: miss, 2: table error.
   * - ``deq_*``, ``dsc_*``
     - 
     - 
     - As ``deq<q>_*`` and ``dsc<q>_*`` above.
   * - ``tb_time``
     - in
     - 15
     - The present time.
   * - ``cfg_req_valid``
     - in
     - 1
     - Register request, one cycle.
   * - ``cfg_req_write``
     - in
     - 1
     - 1: write.
   * - ``cfg_req_addr``
     - in
     - 8
     - Register number r.
   * - ``cfg_req_wdata``
     - in
     - 32
     - Write data.
   * - ``cfg_rsp_valid``
     - out
     - 1
     - Response, one cycle, for reads and writes alike, exactly two cycles
       after the request (a request in cycle 0 is answered in cycle 2). One
       request is outstanding at a time.
   * - ``cfg_rsp_rdata``
     - out
     - 32
     - Read data (0 for a write), valid with ``cfg_rsp_valid``. It holds the
       last response's value in other cycles, and 0 after reset.
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - As at the top.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 3
     - The partition's three chains.

A result arrives for every granted request, in grant order. A partition has
at most ``INFLIGHT`` lookups outstanding, each from the edge that loads its
request register until the edge that captures its result. A new request can
be loaded at the edge after that capture, so one lookup's place comes round
every 7 cycles at best. The lookup queue holds ``INFLIGHT`` + 4 headers.
