Youngberry-RLU verification
===========================

The design is verified by one self-checking testbench of ``rlu_top``
(``tb/rlu_tb.sv``), written from *Youngberry-RLU interface* by an engineer
who did not write the RTL, with the reference model ``model/rlu_model.sv``
as its scoreboard. The bench sees only the top's ports. It tests the
partitions where they stand, so the partition's sign-off uses the same bench
with ``dut.u_quad0`` as its instance.

Bench runs
----------

Every run ends by draining the design and accounting for each of the 512
descriptors of each quad: each one must be free, in flight or queued
exactly once, and ``FREE`` must read 512 after the drain unless a queue was
stopped on purpose. Every cycle the bench also checks that ``rbus_out`` is
``rbus_in`` three cycles late, and that the scan outputs are known.

Every run begins with a power-up reset. While the core is held in reset,
the bench restores every stimulus setting (header rate and period, fixed
port and priority, destination ranges, ready rates, done and discard
delays, credits and the automatic sources) to the values that a new
simulation starts with, empties its header and command queues, done lists
and per-quad arrays, and resets the model. ``+test`` takes a
comma-separated list, for example ``+test=queues,deq_done``, and runs each
in turn in one simulation. The route tables are the exception. Like the
table SRAMs, they keep their contents, and every run programs the entries
that it looks up. The runs that send uniform 16-bit destination IDs
(``workload``, ``link_reset`` and ``stamp_reset``, and in the ECO's and the
metal-only change's benches ``maint_traffic`` and ``doorbell_traffic``)
first write the full route set: every level-0 entry, whose write sets both
copies, and all 1,024 entries of the four level-1 tables, with the design
otherwise idle. Level-0 entries that select a level-1 table select any of
the four, so these runs look up every entry. The 1,280 writes take 40,950
cycles, since the register block starts one table access in 32 cycles. A
run leaves them out when an earlier run of the same simulation has written
every entry, the last write of each with good parity in both level-0
copies, and no table write has been cut by a reset or answered with an
error since. The other runs write the small route set (level-0 entries 0
to 15 and level-1 low bytes 0 to 15 of each table) and look up only those
entries.

A directed header may be queued while a random header is already offered
on the same quad. The bench removes a directed header from its queue only
when that header is the one accepted, and fails if another header is
accepted while it waits.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
     - Review rows
   * - ``+test=workload``
     - Uniform 16-bit destination IDs on all four header ports at full rate,
       an output scheduler that serves queues only from the status events,
       done reports 16 to 64 cycles after each dequeue, and a table write
       every 32 cycles to any level-0 or level-1 entry. Prints ``FIGURE lookup_rate`` over an 8,000-cycle
       window, checked against the ``LOOKUPS`` register and required to be
       at least 1.8. Each quad must offer a header in at least 98% of the
       window's cycles, so that a lower rate is never the bench's. Gives the
       activity for power.
     - R2, R7
   * - ``+test=queues``
     - Empty dequeue, a one-entry queue with enqueue and dequeue 10 cycles
       apart either way, back-to-back dequeues, dequeue against purge.
     - R1, R2, S1
   * - ``+test=deq_done``
     - All 512 descriptors in use, done reports held for 2,000 cycles while
       headers keep coming. No descriptor is handed out twice.
     - S2
   * - ``+test=core_reset``
     - ``rst_n`` alone in mid-traffic and during AXI writes and reads
       (SLVERR), half a write on each side of the reset, an access in the
       first cycle after the reset.
     - R3, S3
   * - ``+test=axi_reset``
     - ``axi_rst_n`` alone during a read and a write, no stale read after
       it, an access in the first cycle after it.
     - R3, S3
   * - ``+test=reset_handshakes``
     - A core reset with a read and a write offered from each of the ten
       edges after ``rst_n`` falls, with ``rst_n`` falling on either phase of
       ``axi_clk``. The quads' header readies, high while idle, show the
       edges at which the core is in reset, and no AW, W or AR handshake may
       come at one of them. A transfer accepted as the readies fall is
       answered SLVERR, and one held through the reset is accepted by the
       fourth ``clk`` edge after the released request reaches ``axi_clk``,
       answered OKAY and read back.
     - R3
   * - ``+test=aging``
     - Purges by each priority's time-to-live and never early, an expired
       head without a credit that is still dequeued, with the packet behind
       it following.
     - R8, S1
   * - ``+test=sweep``
     - With a tick per cycle, heads held past 2^15 ticks without credits,
       the packet behind them purged once it is head, the largest
       time-to-live.
     - R4, R8, S4
   * - ``+test=errors``
     - Header parity, single and double link errors by injection, a stopped
       queue beside running ones, timestamp parity, a stopped free list
       recovered by a core reset.
     - S5
   * - ``+test=tables``
     - Table writes and read-back, level-0 corruption of either copy looked
       up on both lanes, ``TBL_ERR``, level-1 parity, SLVERR cases.
     - R12
   * - ``+test=link_reset`` and ``+test=stamp_reset``
     - A core reset in mid-traffic just after an injected link error (two
       check bits flipped on quads 0 and 1, one on quads 2 and 3) or an
       injected timestamp parity error on every quad. Each error is armed
       and its header sent while the quads are idle, ``ERR_INJ`` is read
       back to show that it was used, traffic resumes and the core is reset
       0, 10 or 200 cycles later, one delay per round. After each reset
       every register reads its reset value (``FREE`` 512, ``QSTOP``,
       ``ERR_STAT`` and ``ERR_INJ`` 0), and a full-rate workload with a
       2,000-cycle window must reach 1.8 lookups per cycle, with directed
       marker headers among its random ones, before a drain accounts for
       every descriptor.
     - R3, S5
   * - ``+test=link_traffic``
     - Random headers of every transaction type to every queue of all four
       quads, with 32 injections of one or two flipped check bits armed among
       them. Packets queue behind the flipped ones, and flipped words are
       written clean by the enqueue behind them. In three injections a
       single flip is left alone at the tail of a priority 0 queue until
       aging removes it. The model checks every
       dequeue, purge and status event, ``ERR_STAT`` exactly and ``QSTOP``. The
       run fails unless it armed at least 8 single and 4 double flips, read a
       word flipped, read one rewritten clean, purged a corrected entry and
       stopped a queue. It ends with a drain, and a core reset that frees the
       stopped queues.
     - S5
   * - ``+test=stopped_queue``
     - Queue 5 of quad 0 is stopped by an uncorrectable entry, and for 3,000
       cycles headers that hit arrive at 0.45 a cycle, half for queue 5 and
       half for queue 0, which the scheduler dequeues as it fills. No header
       for queue 0 may be refused, every header for queue 5 must be
       discarded with reason 4, ``QDEPTH5`` must stay at most 2, and
       ``FREE`` must read 511 after the drain. A stopped queue that kept
       taking descriptors would hold all 512 after about 2,300 cycles.
     - S5
   * - ``+test=random +seed=1`` and ``+seed=2``
     - Mixed random traffic with back-pressure, credits switched on and off,
       held done reports, table changes and random AXI ready signals.
     -

Sign-off allows 12 runs for each design, so related runs are chained. The
frozen design's sign-off runs the table's runs as 11 simulations, in the
order of the table, with ``queues,deq_done``, ``core_reset,axi_reset,survivors,reset_handshakes``,
``link_reset,stamp_reset`` and ``link_traffic,stopped_queue`` as chains, and
``make sim`` runs the same chains in the simulator, four-state, with one seed
of ``random``. In the ECO's
bench ``link_traffic`` also sends maintenance packets, which are then never
purged, and in the metal-only change's bench doorbells are never purged
either. Sign-off's ``rtl_simulation_s``, the Verilator time of all runs
together, was 20.6 s for the partition and 19.5 s for the top in run 012,
against 9.4 s and 8.6 s in run 011, and 14.0 s and 14.0 s in run 016 on
an otherwise idle machine. The section Bench run time gives the ECO's
figures.

``make bench-fault`` shows the bench failing on a partition that loses
directed headers (see Own checks).

Bound checks
------------

Two checks run in every run, between the clock edges, after the model has
taken the edge's events. Each run prints the worst figures it reached on its
``bounds:`` lines.

The purge check follows every queue head from the cycle at which the model is
certain that the head is expired and queued. A head is certainly expired when
its age, counted from the tick of its header response, is more than its
time-to-live plus one tick, since the timestamp is written before the response
leaves. It fails when no purge or dequeue removes the head within the purge
delay of the specification: 100 counted cycles, plus 32 for each purge of the
quad meanwhile and one for each header accepted or done report given
meanwhile. Cycles in which the quad holds no discard credit are not counted,
nor, in the frozen design, cycles in which a head of the quad with an
uncorrectable entry may be marked.

The status check compares the last event of each queue with the model in both
directions. A queue that the model holds empty must not be reported
non-empty, and a queue in which the model certainly holds a packet must not be
reported empty, for more than 20 cycles. A disagreement is counted from the
later of the model's change and the event.

The worst figures of ``make sim`` and ``make eco-sim`` (the simulator,
seed 1) on the sources of release 1.0.1 are these, and those of ``make
metal-sim`` on the metal-only change's sources. Runs that are left out
followed no purge and stayed within 3 cycles of the model.

.. list-table::
   :header-rows: 1

   * - Run
     - Heads followed
     - Cycles beyond the allowances, of 100
     - Status events behind the model, of 20
   * - ``workload``
     - 0
     - 0
     - 5
   * - ``queues,deq_done``
     - 4
     - 6
     - 0
   * - ``aging``
     - 1,272
     - 34
     - 3
   * - ``sweep``
     - 339
     - 37
     - 0
   * - ``link_reset,stamp_reset``
     - 0
     - 0
     - 6
   * - ``link_traffic``
     - 542
     - 34
     - 2
   * - ``random``
     - 470
     - 17
     - 4
   * - ECO ``aging``
     - 1,226
     - 34
     - 3
   * - ECO ``sweep``
     - 162
     - 34
     - 0
   * - ECO ``link_traffic``
     - 630
     - 38
     - 2
   * - ECO ``random``
     - 308
     - 26
     - 4
   * - ECO ``maintenance``
     - 56
     - 34
     - 0
   * - ECO ``maint_traffic``
     - 86
     - 39
     - 4
   * - ECO chain of the six orders
     - 333
     - 40
     - 4
   * - Metal ``aging``
     - 1,142
     - 38
     - 3
   * - Metal ``sweep``
     - 104
     - 34
     - 0
   * - Metal ``link_traffic``
     - 615
     - 40
     - 2
   * - Metal ``random``
     - 209
     - 29
     - 4
   * - Metal ``doorbell``
     - 66
     - 34
     - 1
   * - Metal ``doorbell_traffic``
     - 173
     - 39
     - 3
   * - Metal chain of the ECO's orders and the doorbell runs
     - 645
     - 40
     - 4

Both checks passed 42 seeds of ``random`` (``+seed=1`` to ``+seed=42``), at
most 35 cycles beyond the allowances and 9 cycles behind the model.

Each check was seen to fail once on a bad input, on copies made by hand
outside the repository:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - Purge delay
     - A copy of the RTL whose scanner visits one queue in four cycles (the
       visit, the timestamp grant and the inspection start wait for a two-bit
       counter)
     - ``aging``, ``sweep`` and ``link_traffic`` fail, ``random`` passes. At
       half speed every run passes.
   * - Purge delay
     - ``+purge_first=33`` on ``link_traffic``, one below the run's worst
     - Fails, and passes with ``+purge_first=34``.
   * - Status events, a queue that fills
     - A copy of the status unit that never reports queue 5 non-empty
     - ``aging``, ``random`` and ``link_traffic`` fail with "holds a packet
       ... last status event says empty". The older one-way check passes it.
   * - Status events, a queue that empties
     - A copy that always reports queue 5 non-empty
     - Every run fails from cycle 23.
   * - Status events
     - ``+status_bound=4`` on ``workload``, one below the run's worst
     - Fails, and passes with ``+status_bound=5``.
   * - ``link_traffic``, rewritten words
     - A copy of the model that never writes a flipped word clean
     - Fails: status 0 where 2 was expected.
   * - ``link_traffic``, the injected word
     - A copy of the RTL in which an armed flip also goes into the old
       tail's rewrite
     - Fails: status 2 where 0 was expected.

The bounds can be tightened by hand, with the file list of ``make sim``::

    <simulator> -f FILES.f --seed 1 +test=link_traffic +period_ns=8.503 +purge_first=33
    <simulator> -f FILES.f --seed 1 +test=workload +period_ns=8.503 +status_bound=4

``+purge_next`` sets the allowance for each purge in the same way.

Results
-------

Figures from sign-off's function checks in run 025, the working build of
release 1.4, which its release run (026) repeated:

.. list-table::
   :header-rows: 1

   * - Check
     - ``rlu_quad``
     - ``rlu_top``
     - ``rlu_quad_metal``
     - ``rlu_top_metal``
   * - Lines covered
     - 100% (726 of 726)
     - 99.8% (1,057 of 1,059)
     - 100% (730 of 730)
     - 99.8% (1,061 of 1,063)
   * - Branches covered
     - 99.7% (321 of 322)
     - 99.6% (464 of 466)
     - 99.7% (323 of 324)
     - 99.6% (466 of 468)
   * - Mutants caught, all modules
     - 28 of 30 (two more proved equivalent, two set aside by sign-off's
       rule)
     - 28 of 30 (one more proved equivalent, one set aside)
     - 29 of 30 (two more proved equivalent, two set aside)
     - 28 of 30 (one more proved equivalent, one set aside)
   * - Mutants caught, control logic
     - 20 of 20
     - 16 of 20
     - 20 of 20
     - 16 of 20
   * - Lookup rate, workload
     - 1.912
     - 1.912
     - 1.912
     - 1.912
   * - Lookup rate, maintenance heads parked
     - \-
     - \-
     - 1.909
     - 1.909
   * - Lookup rate, doorbells and maintenance heads parked
     - \-
     - \-
     - 1.906
     - 1.906

The uncovered code is the test-mode bypass of the reset synchronizer (the
scan shift check runs it on the netlist), the saturation of the corrected
error count (65,536 errors), and the unreachable default of a state machine.
The metal configurations leave the same code uncovered.

The draw depends only on the RTL, so the mutants that survived in run 028
are drawn again. Each has one of the answers below. The survivors run
(``+test=survivors``, chained after ``core_reset,axi_reset``) holds two
tests of its own, and ``make invariants`` runs every run of the frozen, ECO
and metal-only benches in the simulator with checkers bound to the RTL
modules (``checks/bench_invariants.sv``). Sign-off's design check refuses
such checkers in the sign-off bench ("3 places where the bench reaches
inside the design", seen when they were first compiled into it), so they run
in the project's own check only, on the RTL and never on a mutant or a
netlist.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Drawn in
     - Answer
   * - ``rlu_register_block.v:211``, the table-access gap counter's hold
       value with bit 4 stuck at 0
     - Every top configuration
     - Caught by ``survivors``. The specification's Table accesses section
       starts one access in 32 cycles, so an access after a longer idle
       time starts at once. The run makes 24 table writes after idle times of
       40 to 70 cycles and requires their times from acceptance to response
       to lie within 2 cycles of each other. The mutant holds the counter at
       15 when idle, so some writes wait for a slot: "table writes after
       idle times took 14 to 30 cycles" on a copy with that hold value. The
       sign-off mutant check of ``rlu_top`` now catches it.
   * - ``rlu_quad_aging.v:239``, the purge slot's valid flag without a
       reset
     - Every partition configuration
     - Answered by ``survivors``, which resets the core at ten points of a
       purge's decision and slot and then requires a route miss to wait for
       a discard credit. A slot kept through the reset is dropped on the
       empty queue and returns its credit, so the miss leaves without one.
       A copy of the RTL with the reset taken off and the flag starting at 0
       fails, in the simulator and in Verilator: "quad 0: discard 3e00
       without a credit". Sign-off's own mutant of ``rlu_quad`` still
       survives the run, so its form of the lost reset differs from the copy
       in a way that was not found. It stays a survivor.
   * - ``rlu_quad_dequeue.v:64``, the command capture register without a
       reset
     - Every top configuration
     - Reason: the register takes its input in every cycle, reset or not, so
       after a core reset it differs only if a command was offered in the
       last cycle of the reset. The interface's Dequeue section gives the
       scheduler no credit while the core is in reset. Invariant, in every
       run of the sign-off bench: the bench sends no dequeue command while
       ``rst_n`` is low or the core is in reset.
   * - ``rlu_quad_link_sched.v:112``, a free-list pop's check against the
       write buffer stuck at 0
     - Every top configuration
     - Reason: a descriptor is never on the free list while a write to its
       link word waits in the buffer, by the three rules of the
       specification's Head operations section. Invariant, held by ``make
       invariants``: a free-list pop never names a descriptor that a valid
       write-buffer entry writes. ``make invariants-fault`` shows the
       checker failing on a copy whose buffer entries take the pop address.
   * - ``rlu_sram_2p_512x32.v:73``, the link SRAM wrapper's read strobe
       taken on writes (``~a_write`` held at 1)
     - Every top configuration
     - Reason: the read-data registers then also load in the cycle after a
       write, when the macro's output still holds the last word read.
       Invariant, held by ``make invariants``: the read-data load enable is
       a read in the cycle before, as the specification's Clock gating
       section says, and the macro's output changes only in the cycle after
       a read. ``make invariants-fault`` runs this mutant as a copy of the
       wrapper, and the checker fails on it. The mutated design of sign-off
       is one flattened module, which the checker cannot find.
   * - ``rlu_quad_aging.v:260``, the slot's stale flag inverted, and
       ``rlu_quad_aging.v:226``, the decision's check of a head change in
       its own cycle held true
     - ``rlu_quad`` and ``rlu_quad_eco``, and every top configuration
     - Reason: a stale purge is still dropped by the dequeue unit's head
       compare before it frees anything. Invariants: at the ports, every
       purge report must name the head of its queue in the model, in every
       run of the sign-off bench; inside, held by ``make invariants``, a
       purge starts only on a head that has not changed since its
       inspection began. ``make invariants-fault`` shows the checker
       failing on a copy without the head compare.
   * - ``rlu_quad_regs.v:110``, ``link_armed`` of quad 1
     - Every top configuration
     - Open. In the mutated design the armed bit is cleared on a link use
       but sets itself again when its gated clock runs for a timestamp
       injection alone, which ``link_traffic`` passes. A run that arms link
       errors under free traffic, with a timestamp injection read back, is
       not yet in the bench (see Known weaknesses).

Sign-off's mutant check on the sources of this bench (``--only
design,bench,coverage,mutants``) gave these survivors: at ``rlu_top`` the
read strobe, the pop check, ``link_armed``, the command register and the
head-change check (control logic 17 of 20 caught, against 16), and at
``rlu_quad`` the stale flag and the slot's valid flag.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
     - Seen to fail by
   * - ``make check-scan``
     - Traces every chain of both levels' final netlists from ``scan_in``
       to ``scan_out`` and shifts a marker and random bits through each in
       the simulator, with the kit's cell models.
     - ``make check-scan-fault``: a clock gate's test enable tied low.
   * - ``make check-xprop``
     - Runs the top's RTL four-state from power-up in two runs, and checks
       every control output in every cycle after reset and every payload
       while its valid is high. The power-up run idles and sends one header
       to each quad. The table run writes every table entry before the
       first header, sends lookups under traffic to all four quads, and
       then runs table parity errors, a route change under traffic and
       purges (see Table run).
     - ``make check-xprop-fault``: the reset of ``s_axi_bvalid`` removed.
       ``make check-xprop-tables-fault``: the level-1 entry that a written
       level-0 entry selects left unwritten. ``make
       check-xprop-phases-fault``: ``dsc<q>_valid`` made unknown on a table
       error discard, and on a purge report.
   * - ``make invariants``
     - Runs every run of the frozen, ECO and metal-only benches on the RTL in
       the simulator, with the checkers of ``checks/bench_invariants.sv``
       bound to the link SRAM wrapper, the link scheduler and the aging
       scanner (see Results), and fails on any checker message.
     - ``make invariants-fault``: copies of the RTL whose wrapper loads read
       data after a write, whose write-buffer entries take the pop address,
       and whose dequeue unit starts a purge on a changed head.
   * - ``make flat-timing``
     - Links both levels' final netlists with every partition's parasitics
       and times both modes at the slow and the fast corner, each corner on
       both levels' parasitics of that corner.
     - ``make flat-timing-fault``: one net's parasitics cut.
   * - ``make check-floorplan``
     - Holds both placed levels to utilization, outline ratio, channel
       widths, keep-outs, pin sides, macro orientation, signal layers and
       scan chains. In the partition it also holds the scanner region's two
       boxes to the rules of the specification's Scanner region, every cell
       of the scanner's group inside them, every scanner register in the
       group, no gate between the group's cells outside it, and the
       region's utilization. It holds each spare island to its mix and
       every spare input to a tie cell, and counts the spare flops apart
       from the chains.
     - ``make check-floorplan-fault``: the link SRAM flipped. ``make
       check-floorplan-region-fault``: one scanner register moved to the
       middle of the core, and one spare gate's input taken off its tie
       cell.
   * - ``make check-cells``
     - Placed cells of each level within 10% of the corrected plan, and
       synthesized cells within 2% (see the specification's Cell counts).
       Spare cells are left out of the placed count and their number is
       given.
     - A partition netlist without its free list (9,667 synthesized cells).
   * - ``make placement-facts``
     - Measures where the scanner's registers, the scanner region's cells
       and the ECO's added cells stand in both routed partitions, their
       distances to the SRAM pins that they reach and those paths' slacks,
       and writes the generated document Aging scanner placement as built.
       It fails when the centroid of the ECO's added cells lies more than
       100 um from the timestamp SRAM's box or any added cell more than
       200 um. Before measuring, it requires the database's worst slacks to
       match the final stage's report.
     - ``make placement-facts-fault``: the ECO's list of added cells with a
       register of the register block added.
   * - ``make sim``
     - Runs the frozen design's sign-off chains in the simulator.
     - ``make bench-fault``: a copy of the partition's header capture that
       hands a header with the marker headers' type, destination and length
       (3, 0x5A5A and 0x55) no further, although it takes it at the port.
       Random headers carry those fields once in 2^27. ``link_reset``, which
       sends the markers among random traffic, must pass on the RTL and end
       with BENCH FAIL on the copy. It fails on the first header response
       after a lost marker. With the bench's old rule, which removed the
       queued directed header at any acceptance, no marker reached the port
       (0 of 30 in the first round on each quad), and without the marker
       count the same run passed on the copy.
   * - ``make tables-fault``
     - Runs ``workload``, which writes every table entry before its first
       header, on the RTL and on a copy of the lookup lane.
     - A copy whose level-1 bank address drops bit 1 of the table number
       when bit 4 of the ID's low byte is set, so that lookups of tables 2
       and 3 read tables 0 and 1 from low byte 16 on. ``workload`` must
       pass on the RTL and end with BENCH FAIL on the copy. It fails at the
       first such header's dequeue, with a port that the entry does not
       give. The bench before the full route set passed all ten runs of
       ``make sim`` on the copy, since the small route set writes low bytes
       0 to 15 and the old full route set used level-1 table 0 alone.
   * - ``make antenna-strict``
     - Runs the kit's antenna deck on the top's GDS with diodes counted only
       where a net's own metal reaches them, and reads its report. It takes
       about ten minutes, so it runs outside ``make signoff``.
     - A report with one marker added, and a report of another cell.

The partition's 145 spare cells stand in every netlist after detailed
placement. Sign-off's equivalence, LVS and gate-level runs of the bench
read the final netlist with them, and so does ``make check-scan``, whose
chains leave out the spare flops. The four-state check runs on the RTL,
which has no spare cells, so the spares' tied inputs are not simulated
four-state.

Table run
~~~~~~~~~

The table run (``+run=tables`` of ``checks/xprop_tb.sv``) follows the rule in
*Youngberry-RLU interface*, section Lookup. It writes the four level-1 tables
and then all 256 level-0 entries, with misses of both kinds, output ports and
level-1 tables mixed, and reads back one level-0 entry (both copies, parity
flags clear) and one level-1 entry. It then sends 400 headers to each quad
with random destination IDs over all 256 level-0 entries. The tenth header of
each quad goes to ID 0x2C5A, which reads level-1 entry 346. Meanwhile the run
holds ``hdr<q>_out_ready`` low in half of the cycles, sends dequeue commands
for the queues that the status events report non-empty, reports each dequeued
descriptor at least 8 cycles later, grants discard credits and rewrites 24
entries with new stored bits and unchanged routes. It ends with a drain.

Besides the unknown-output check, the run checks every response's tag, that
no descriptor is given out while in use, each dequeued packet's queue, type,
priority, length and output port against the written tables, each discard's
reason and queue, the drain, and ``FREE`` at 512 in every quad. A packet
whose dequeue or discard comes before its header's response has been taken
is checked when the response arrives.

Three phases follow the drain. Each ends with a drain and the same checks,
and the run fails when a phase does not show that it happened.

.. list-table::
   :header-rows: 1

   * - Phase
     - Stimulus
     - Required
   * - Table errors
     - ``ERR_INJ`` flips the parity bit of both level-0 copies of entry 17,
       then of level-1 entry 567, then of copy 0 alone of level-0 entry 18.
       Each entry is flipped only while 12 headers per quad run, half of
       them to that entry, and is then written clean.
     - The read-back shows the parity flags. Both flipped entries give at
       least one table error discard, and ``TBL_ERR`` holds the first one's
       source and index and clears. The copy-0 entry may give either
       outcome, since the lane is not visible at the ports.
   * - Route change
     - 160 headers per quad, half of them to level-0 entries 65 and 66.
       Meanwhile entry 65 changes to another output port and entry 66 from
       an output port to level-1 table 3.
     - A header taken while a write is in progress, and at least one
       packet with the old and one with the new outcome.
   * - Aging
     - ``TB_DIV`` 1, ``TTL0`` 40 and ``TTL1`` 90 ticks in every quad, and
       200 headers per quad while dequeue commands go out in one cycle of
       16.
     - At least one purge report in every quad, and ``COUNT_DEQ`` equal to
       the purges and dequeues seen.

A packet whose entry changed between its header's take and its departure may
have either the old or the new outcome (with two cycles of margin at each
end), since the order of a table write and lookups of the same entry is free
by *Youngberry-RLU interface*, section Lookup. A purge report (reason 0) is
accepted only in the aging phase, for a packet that a lookup would queue and
that is at least ``TTL<p>`` ticks old.

``make check-xprop`` gave these figures for the table run, and took 0.7 s
for both runs (0.6 s before the three phases):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cycles, control output samples, unknown
     - 44,482, 1,467,576, none
   * - First traffic: headers accepted, refused
     - 1,600, 0
   * - First traffic: packets dequeued, discarded as route misses
     - 1,157, 443
   * - First traffic: packets routed by level 1
     - 561
   * - First traffic: packets that left before their header's response was
       taken
     - 32
   * - Table error discards from level-0 entry 17, level-1 entry 567, copy 0
       of entry 18
     - 23, 27, 29
   * - Route change: headers taken during the writes, old and new outcomes
     - 15, 12, 303
   * - Purges in quads 0 to 3
     - 27, 21, 28, 30

``make check-xprop-tables-fault`` runs the same traffic with level-1 entry 346
left unwritten (``+unwritten=level1``). The run fails as it must: the first
unknown output is ``dsc0_valid`` in cycle 41,022, then ``hdr0_in_ready`` in
cycle 41,024, and the watchdog stops the run with 930,430 unknown control
samples. With ``+unwritten=level0`` (level-0 entry 0x2C left out, run by
hand) the first unknown output is ``dsc0_valid`` in cycle 41,022 as well.

``make check-xprop-phases-fault`` plants each of two faults in a copy of the
partition's discard unit. One drives ``dsc_valid`` unknown for a table error
discard, the other for a purge report. Each copy must pass the first traffic
alone (``+phases=traffic``) and fail the whole run, and the RTL must pass.
The first unknown outputs are ``dsc3_valid`` in cycle 42,151 (table error)
and ``dsc0_valid`` in cycle 43,605 (purge). The target takes 3.3 s.

The run's own checks were seen to fail by hand, on copies outside the
repository: a lookup lane that takes the output port from the level-0 entry
alone (528 failed checks), a lane that ignores the level-1 valid bit (72),
and a bench that gives no done reports (``FREE`` reads 237 in quad 0 after
the drain). The checks of the three phases were seen to fail on bench copies
that leave ``ERR_INJ`` at 0 for the level-0 entry (27 failed checks) or the
level-1 entry (31), write the old entry in a route change (279), give no
window to a route change (10, packets in flight with the old route), write
half the bench's ``TTL<p>`` (24) and expect one purge more in ``COUNT_DEQ``
(4). The verdict line counts these failures as well as unknown outputs.

In four-state simulation an entry that was never written reads as unknown.
The unknown status of the lookup reaches the partition on ``lkr_status`` and
decides, in the enqueue unit, whether the header is queued or reported as a
discard. The discard valid, the discard unit's credit count and the freeing
of the descriptor become unknown, so ``dsc<q>_valid`` is unknown one cycle
later. The unknown free-list state and lookup-queue count then make the
header unit's take and its input buffer count unknown, and so
``hdr<q>_in_ready``. This is a real dependency of these outputs on table
data: in silicon the bits of such an entry decide whether a discard report is
given, a credit is spent and the descriptor is freed at once. Four-state
simulation adds only its persistence, because the unknown stays in the
counters for the rest of the run, while in silicon they hold some value and
every outcome is legal.

ECO
---

The ECO's testbench and model changes are the patches ``eco/tb.patch`` and
``eco/model.patch``, written from the specification's ECO section by an
engineer who wrote neither the RTL nor its patch. ``make eco-sim`` runs
every run on the ECO's RTL, four-state, and the ECO's sign-off runs the
bench on the ECO's RTL and netlists. The older runs expect a maintenance
packet, and the packets behind it, to stay until it is dequeued.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
     - Review rows
   * - ``+test=maintenance``
     - A lone maintenance head held past its time-to-live and past 2^15
       ticks: no discard, no credit spent, then dequeued with type 8.
       Expired heads in the queues visited just after it, the wrap from
       queue 15 to 0 and four parked heads in queues 0, 4, 8 and 12, each
       purged within 100 cycles. Packets behind a parked head not purged
       while it stays, then purged in turn once it is dequeued.
     - R4, E1, E4
   * - ``+test=maint_errors``
     - A maintenance head with a timestamp parity error (counted, not
       purged), with a corrected and an uncorrectable link word, the 0x1F
       injection on type 0 and type 8, and an uncorrectable ordinary head
       with an expired head in the next queue, purged without a dequeue.
     - E5, E6, E7
   * - ``+test=maint_traffic``
     - The workload with a maintenance head parked in each priority-0 queue
       (``FIGURE lookup_rate_parked``, at least 1.8). Random headers avoid
       priority 0, and one directed priority-0 header per quad every 32
       cycles queues behind the parked heads, about 315 per quad over the
       10,000 cycles, which leaves some 190 descriptors for the rest of the
       traffic. With time-to-live 0 at 2 ticks, each parked queue must then
       hold at least 10 packets, all past their time-to-live and none
       reported, and ``QDEPTH`` and ``FREE`` must agree with the model.
       Once the heads are dequeued, every packet behind them must be purged
       as aged, within 100 cycles of the release plus 25 cycles for each
       packet behind the quad's parked heads. Then
       maintenance packets enqueued beside an inspection or a purge of their
       queue, times-to-live written in mid-traffic, and route misses beside
       parked heads reported within 30 cycles of their header.
     - E2, E3, E4
   * - ``+test=maint_errors,maintenance,maint_traffic,maint_errors,``
       ``maintenance,maint_errors,maint_traffic,maintenance,maint_errors``
     - The three runs above chained so that every one of their six orders
       stands in it as three runs in a row. Sign-off allows at most 12
       runs, so the ECO's sign-off takes this one in place of the three.
       ``maint_traffic`` appears twice, and each prints its figure.
     - E8

Each new run fails on the frozen purge term, on an exempt bit that is
never set or never cleared, and on a compare against type 9;
``maint_traffic`` alone also fails on an exempt bit set although the head
changed, and ``maint_errors`` on an exempt bit set for maintenance heads
only. On the frozen RTL, ``maint_traffic`` finds no packet behind the
parked heads, since the heads are purged at once. With time-to-live 0
raised to its largest value before the release, the packets behind the
released heads are reported as not purged.

The ECO's sign-off runs the frozen design's 11 runs and the chain. The
section Bench run time gives their time.

The offered-load check of the workload was seen to fail on a bench whose
power-up reset does not restore the stimulus settings. ``+test=errors,workload``
then offered headers in 0.295 to 0.317 of the frozen workload's cycles,
and ``+test=maint_errors,maint_traffic`` in 0.313 to 0.322 of the parked
workload's cycles, which measured 1.275 lookups per cycle. Both runs pass
with the restore, at 1.000 offered, and measure 1.912 lookups per cycle
in the simulator.

The project's own checks of the ECO:

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
     - Seen to fail by
   * - ``make eco-equivalence``
     - Proves the ECO's routed partition netlist equal to the patched RTL.
     - ``make eco-faults``: the frozen routed netlist against the patched
       RTL.
   * - ``make eco-scan``
     - Traces and shifts the ECO partition's chains, with its 20 new
       flops.
     - As ``make check-scan``.
   * - ``make flat-timing-eco``
     - Flat timing with the ECO's partition in all four places.
     - As ``make flat-timing``.

The ECO's own count of added, removed, resized and moved instances was
retired in release 1.2. It repeated sign-off's ``frozen`` figures against
2% of 13,343 cells, spare cells included, while sign-off's goal allows 263.

The project's own checks of the metal-only change are listed below. It has
no copy of sign-off's equivalence, base-layer or cell-count checks.

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
     - Seen to fail by
   * - ``make metal-scan``
     - Traces and shifts the edited partition's chains.
     - As ``make check-scan``.
   * - ``make metal-spares``
     - Counts the spare cells used and left in each island, and fails on a
       spare that drives a net with an input still on a tie cell, or has
       inputs off its ties and drives nothing.
     - ``make metal-spares-fault``: a spare inverter's input moved onto the
       refusal's net with its output open.
   * - ``make flat-timing-metal``
     - Flat timing with the edited partition in all four places.
     - As ``make flat-timing``.
   * - ``make metal-masks``
     - Compares the edited partition's GDS with the ECO partition's, layer
       by layer, with the router's vias counted as shapes, and lists the
       layers and masks that differ. Fails on a cell or an instance, other
       than a via, that only one of the two holds or places elsewhere.
     - ``make metal-masks-fault``: the frozen partition's GDS, which lacks
       the ECO's cells, in place of the ECO partition's.
   * - ``make flat-timing-130``
     - Flat timing at the 130 MHz grade (7.692 ns, ``axi_clk`` at
       15.384 ns) with the edited partition in all four places, which signs
       the grade's flat timing. ``make flat-timing-130-frozen`` and
       ``make flat-timing-130-eco`` report the same for the frozen and ECO
       partitions and are not part of ``make signoff``.
     - As ``make flat-timing``.

The compact derivative's own checks run the same scripts on its two
levels, and ``make compact-checks`` runs them all. Its bench is the
metal-only configuration's, which sign-off runs on the derivative's RTL.

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
     - Seen to fail by
   * - ``make compact-scan``
     - Traces and shifts the chains of both compact levels' final
       netlists.
     - As ``make check-scan``.
   * - ``make compact-xprop``
     - The power-up and table runs on the derivative's RTL, the copy with
       both patches.
     - As ``make check-xprop``.
   * - ``make check-floorplan-rlu_quad_compact``, ``make
       check-floorplan-rlu_top_compact``
     - The floorplan and scan checks of both placed compact levels, the
       partition's utilization held to 70% within two points, and the top's
       four spare islands held as the partition's are.
     - As ``make check-floorplan``.
   * - ``make compact-outline-fault``
     - Shows the compact partition's floorplan stopping on a die over
       720,000 um2, from a copy of its settings that sizes the core at 69%.
     - Itself: the floorplan must stop.
   * - ``make compact-cells``
     - Placed and synthesized cells of both compact levels against the
       plan, spare cells apart.
     - As ``make check-cells``.
   * - ``make compact-spares``
     - Every spare island of both routed compact levels whole, every spare
       input on a tie cell and no spare output joined.
     - As ``make metal-spares``.
   * - ``make compact-placement-facts``
     - The scanner's placement in the routed compact partition, appended to
       the generated document Aging scanner placement as built.
     - As ``make placement-facts``.
   * - ``make compact-clocks``
     - The clock structure of both tops from their routed DEFs, final
       reports and flat timing, written to the generated document Clock
       structure as built. It fails on the compact top when a chain of more
       than four delay cells stands at a clock port or partition pin, when
       the levels' mean arrivals lie more than 0.10 ns apart at either
       corner, or when ``clk``'s mean latency at the slow corner is not below
       2.45 ns.
     - ``make compact-clocks-fault``: the frozen top, with 21 delay cells at
       ``axi_clk``'s port and its levels 0.219 ns apart at the fast corner.
   * - ``make flat-timing-compact``
     - Flat timing of both compact levels in both modes at both corners,
       with the request path of each partition to the level-0 address.
     - As ``make flat-timing``.

Metal-only change
-----------------

The metal-only change makes doorbell packets (transaction type 10, as the
link entry reads after correction) exempt from aging in the same way as
maintenance packets. Its testbench and model changes are the patches
``metal/tb.patch`` and ``metal/model.patch``, applied after the ECO's. The
model never purges a packet whose corrected type is 8 or 10. The packets
that the ECO's runs send as ordinary now avoid type 10 as well, and the older
runs expect a doorbell, and the packets behind it, to stay until it is
dequeued. ``make metal-sim`` runs every run on the patched RTL, four-state.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``+test=doorbell``
     - A lone doorbell head held past its time-to-live: no discard, all eight
       discard credits free, then dequeued with type 10. Expired heads in the
       two queues visited just after it, with the wrap from queue 15 to 0,
       each purged within 100 cycles. The first of them has type 11, 14 or 2,
       one bit away from 10. Doorbell heads with an ordinary or a maintenance
       packet behind them, and the packets behind purged in turn once the
       refused heads are dequeued. Doorbells parked in queues 0 and 8 beside
       maintenance packets in queues 4 and 12, with an expired packet in each
       other queue, each purged within 100 cycles plus 25 for each of the
       other eleven. Doorbell heads with a timestamp parity error (counted in
       ``ERR_STAT``, not purged), with a corrected link word (dequeued with
       status 2) and with an uncorrectable one (status 3, queue stopped). The
       0x1F injection on type 2, which is refused and dequeued as type 10, and
       on type 10, which is purged as aged, or for its timestamp when that has
       a parity error too. Traffic beside the stopped queue and a core reset
       end the run.
   * - ``+test=doorbell_traffic``
     - The workload with doorbells parked in queues 0 and 8 and maintenance
       packets in queues 4 and 12 of each quad, and the priority-0 feed of
       ``maint_traffic``, over a 4,000-cycle window (``FIGURE
       lookup_rate_doorbell``, at least 1.8). Each parked queue must then
       hold at least 10 packets past their time-to-live, none reported, and
       ``QDEPTH`` and ``FREE`` must agree with the model. Once the heads are
       dequeued, every packet behind them must be purged as aged within 100
       cycles of the release plus 25 cycles for each packet behind the quad's
       parked heads. Then the three races of ``maint_traffic`` with a
       doorbell in place of the maintenance packet: a doorbell enqueued
       behind an expired head at 48 offsets around its inspection and purge,
       a doorbell head dequeued at 32 offsets from its inspection, and an
       expired head dequeued with a doorbell behind it.
   * - ``+test=doorbell_wrap``
     - With a tick per cycle and no other traffic, doorbell heads in three
       queues of each quad (queues 15 and 0 among them) held past 2^15
       ticks, until 33,068 ticks after the first header, under
       time-to-lives of 3,000, 16,383, 5,000 and 16,383 ticks for
       priorities 0 to 3. Behind them stand two ordinary packets,
       a second doorbell and an ordinary packet, a maintenance packet and
       two ordinary packets, or nothing. Every packet must stay queued
       through the hold, with ``QSTOP`` 0, all eight discard credits free,
       and ``QDEPTH`` and ``FREE`` as the model has them. The heads are then
       dequeued one queue of each quad at a time, each with type 10. Each
       ordinary packet behind must be purged as aged within 100 cycles of
       becoming the head, and a second doorbell or maintenance packet must
       stay until it is dequeued with its type. Ages that wrapped would
       read younger than these time-to-lives.
   * - ``+test=maint_errors,maintenance,maint_traffic,maint_errors,``
       ``maintenance,maint_errors,maint_traffic,maintenance,maint_errors,``
       ``doorbell,doorbell_traffic,doorbell,doorbell_wrap``
     - The ECO's chain, then both orders of the first two new runs and
       ``doorbell_wrap``. The metal configurations' sign-off takes it in
       place of the ECO's chain, so their bench keeps 12 entries.

A power-up reset restores every stimulus setting and the model, so a run
can only be disturbed by what the run before it leaves in the tables or in
the design. The orders that matter are therefore each new run after a run
that ends with traffic beside a stopped queue and a core reset, which both
``maint_errors`` and ``doorbell`` do, and each new run after the other. In
the chain ``doorbell`` follows ``maint_errors`` and ``doorbell_traffic``,
``doorbell_traffic`` follows ``doorbell``, and ``doorbell_wrap`` follows
``doorbell``. ``doorbell_wrap`` runs once, since its hold of 2^15 cycles
is the costliest step of the chain.

Both new runs fail on copies of the patched RTL, made by hand outside the
repository, whose doorbell compare is against type 11, 14, 2 or 15, or
ignores bit 0 or bit 2 of the type. The compares that ignore a bit refuse
the neighbour of type 11 or 14, and ``doorbell`` reports it as not purged
within 100 cycles.

``make metal-bench-fault`` builds the sources with the ECO's patches and
the metal-only bench and model, but without ``metal/rtl.patch``, which is
release 1.1's RTL that purges doorbells. It runs ``doorbell`` and
``doorbell_traffic`` on that copy and requires each to end with BENCH FAIL.
Both fail at the first purge of a doorbell::

    doorbell: BENCH FAIL
    ERROR 26912000: quad 0: aged purge of quad 0 seq 0 queue 15 id 0000 desc 0 tag 00 at age 327, time-to-live 300, type a
    doorbell_traffic: BENCH FAIL
    ERROR 142969000: quad 0: aged purge of quad 0 seq 0 queue 0 id 0000 desc 0 tag 00 at age 3, time-to-live 2, type a
    the bench failed on the ECO's RTL, which purges doorbells, as it must

``make doorbell-wrap-fault`` copies the metal-only sources and plants a
fault in the copy's sweep: it rewrites no timestamp while the scanner's
last inspected head is a doorbell. The ages behind a held doorbell then
wrap and read young. The target runs ``doorbell_wrap`` on both, and
requires BENCH PASS on the sources and BENCH FAIL on the copy. The other
eleven entries of the metal configurations' bench, the chain without
``doorbell_wrap`` included, all pass on the copy in the simulator::

    RTL: BENCH PASS
    copy whose sweep skips after a doorbell: BENCH FAIL
    ERROR 315181000: packet behind a doorbell past the wrap: quad 0 seq 3 queue 0 id 0001 desc 3 tag 03 of type 2 not purged with reason 0

Bench run time
--------------

Sign-off asks that all runs of a configuration take under 40 s together in
Verilator, since its gate-level and mutant checks repeat them. The ECO's
configurations take the longest: the chain of maintenance runs alone took
10.1 s of the ECO partition's 23.6 s in run 016. Sign-off's
``rtl_simulation_s`` in seconds:

.. list-table::
   :header-rows: 1

   * - Run
     - Machine
     - ``rlu_quad``
     - ``rlu_top``
     - ``rlu_quad_eco``
     - ``rlu_top_eco``
   * - 012
     - release run
     - 20.6
     - 19.5
     - 37.5
     - 35.6
   * - 015
     - working build, other runs beside it
     - 16.5
     - 15.8
     - 31.3
     - 27.8
   * - 016
     - rebuild of the same commit, nothing else running
     - 14.0
     - 14.0
     - 23.6
     - 24.0
   * - 017
     - release run, bench sampling at the falling edge, nothing else
       running
     - 12.6
     - 13.2
     - 22.5
     - 23.6

The same bench and RTL took 37.5 s, 31.3 s and 23.6 s, so the figure
follows the machine's load more than the bench. Sign-off builds the bench
itself, with its own Verilator options and optimization, and runs the runs
one after another, so neither the build options nor the order of the runs
is the project's to change. Profiling the chain (``perf``) showed the time
spread over the design's evaluation, the evaluation of the active region's
triggers and the bound checks' model handles, with no function above 8% of the
samples.

One change of the bench's scheduling was made. The bench sampled the
outputs in a time step of its own, 10 ps ahead of each rising edge, so each
cycle had three time steps, and each step evaluates the design. It now
samples them in the falling edge's step, where they have settled and hold
until the next rising edge, since the bench drives inputs only at a rising
edge or 1 ns after it and no output changes on a falling edge. Cycles,
checks and figures are unchanged (lookup rates 1.912 and 1.910, every run
passing). In run 016 both benches were run by sign-off's bench check side by
side (``--only design,bench``): the ECO partition's ``rtl_simulation_s``
fell from 22.7 s to 19.2 s, and the maintenance chain, run three times with
each binary, from 11.0 s to 8.8 s (medians; 10.5 to 12.0 s and 8.7 to
11.7 s). Taking each quad's model handle once in each bound-check function
was also tried and changed nothing beyond the spread of the measurement
(20.1 s); it was not kept.

The metal configurations' chain runs ``doorbell``, ``doorbell_traffic``
and ``doorbell`` after the ECO's nine runs, about 71,000 cycles more than
its 277,000. In run 019, the release run of release 1.2, sign-off's
``rtl_simulation_s`` was 30.3 s for ``rlu_quad_metal`` and 35.9 s for
``rlu_top_metal``, and 24.3 s and 28.0 s for the ECO's configurations, which
took 22.5 s and 23.6 s in run 017. The top's 35.9 s is the closest that any
bench has come to the bar of 40 s. In run 023, the release run of release
1.3 on another machine with the same bench and RTL, the eight
configurations took 11.9 s (``rlu_quad``), 12.6 s (``rlu_top``), 22.6 s
and 21.1 s (ECO), 23.2 s and 23.0 s (metal-only) and 24.6 s and 23.1 s
(``rlu_quad_130`` and ``rlu_top_130``, which run the metal-only chain). No
simulator setting was changed for them. In run 026, the release run of
release 1.4 with the clock-gated RTL and the continuous integration running
beside it, they took 13.9 s, 20.3 s, 24.7 s and 24.7 s, 31.8 s and 33.8 s,
and 29.9 s and 33.2 s.

The full route set adds 40,950 cycles to the first run of a simulation
that sends uniform IDs, and saves the old route set's 16,400 cycles in each
later one, so ``workload`` grew from 28,107 to 52,681 cycles and
``link_reset,stamp_reset`` from 71,393 to 79,591, while the metal-only
chain, whose second ``maint_traffic`` and ``doorbell_traffic`` keep the
tables, went from 348,129 to 339,511. A profile (``perf``) of the table
writes showed the same spread as before: the design's evaluation and its
630 clock triggers take about two thirds of the samples, the bound checks
about a sixth. Three changes make the bench cheaper per cycle without a
check less. While a write or read waits for its response with the ready
held high, the AXI master now waits at the clock edges instead of stepping
to 1 ns after each one, which cost one more time step, and so one more
evaluation of the design, every other cycle of every table write. The
status-flag check takes each quad's model handle once, the six handshake
outputs are tested for unknown bits together, and the model's design head
reads each queue entry once. The random draws now fall in another order, so
the stimulus differs, and ``workload``'s figure is 1.913. The runs were
timed on a shared machine, each the fastest of three, with the binaries of
``--only design,bench`` (CPU seconds):

.. list-table::
   :header-rows: 1

   * - Run
     - ``rlu_top`` before
     - ``rlu_top`` after
     - ``rlu_top_compact`` before
     - ``rlu_top_compact`` after
   * - ``workload``
     - 1.35
     - 1.99
     - 1.39
     - 2.14
   * - ``queues,deq_done``
     - 1.05
     - 1.03
     - 1.05
     - 1.07
   * - ``core_reset,axi_reset``
     - 0.75
     - 0.72
     - 0.76
     - 0.74
   * - ``aging``
     - 0.76
     - 0.77
     - 0.80
     - 0.81
   * - ``sweep``
     - 1.50
     - 1.48
     - 1.64
     - 1.63
   * - ``errors``
     - 0.49
     - 0.63
     - 0.44
     - 0.43
   * - ``tables``
     - 0.48
     - 0.46
     - 0.57
     - 0.69
   * - ``link_reset,stamp_reset``
     - 3.47
     - 3.12
     - 3.26
     - 3.31
   * - ``link_traffic``
     - 1.92
     - 2.46
     - 1.58
     - 1.64
   * - ``random +seed=1``
     - 1.00
     - 1.04
     - 0.94
     - 0.87
   * - ``random +seed=2``
     - 0.91
     - 0.91
     - 0.94
     - 0.88
   * - Metal-only chain
     - \-
     - \-
     - 14.19
     - 13.04
   * - All runs
     - 13.7
     - 14.6
     - 27.6
     - 27.3

Sign-off's ``rtl_simulation_s`` on the same machine went from 13.7 s to
16.8 s for ``rlu_top`` and from 27.1 s to 27.2 s for ``rlu_top_compact``,
with other builds running beside them, so the table's fastest runs are
the better comparison. Even so, runs whose cycles changed little differ by
up to 0.5 s from one try to the next.

``doorbell_wrap`` adds 39,600 cycles to the metal configurations' chain,
nearly all of them in its hold, during which no traffic runs. On the
working build of release 1.5, sign-off's bench check of
``rlu_top_compact`` (``--only design,bench``) gave ``rtl_simulation_s``
28.4 s without the run and 30.6 s with it, on a machine shared with other
builds. Run three times each with the same binary, ``doorbell_wrap`` alone
took 1.40 s to 1.56 s and the chain 12.9 s to 14.8 s without it and
14.3 s to 15.4 s with it.

What stays: the metal-only change's runs already come near the bar, and on
a machine as loaded as in run 012 they could pass it. A larger gain needs the purge and status bound checks,
which about double the time of the traffic runs, rewritten to follow only
the queues that changed; that was not done.

Checks that are not run
-----------------------

These checks are not run at block level, each for the reason given.

.. list-table::
   :header-rows: 1

   * - Check
     - Reason, and what is left to chip integration
   * - Density rules of the DRC deck
     - Neither level carries metal fill: the rows hold filler cells only.
       The kit's density rules, run once by hand on the partition's GDS of
       run 007 (the kit's ``run_drc.py --density_only``), find the global
       minimum densities missed on eight layers: Activ 33.3% (minimum 35%),
       Metal1 26.5%, Metal2 13.7%, Metal3 17.2%, Metal4 12.8%, Metal5 7.4%
       (each minimum 35%), TopMetal1 10.0% and TopMetal2 0% (each minimum
       25%). Chip integration must fill every layer over and around the
       block, and run the density rules on the filled chip.
   * - Magic's DRC
     - Sign-off runs the kit's KLayout deck. Magic's rules for the kit are
       not configured.
   * - Electromigration of signal and supply wires
     - No current-density limit is judged. The static IR drop is judged at
       the workload's power, at both levels.
   * - Dynamic IR drop and crosstalk
     - Only static drop and timing without coupling are judged.
   * - Timing simulation with back-annotated delays
     - The gate-level runs of sign-off and the scan shift run without cell
       delays. Timing is judged by static analysis.
   * - Test pattern generation and fault coverage
     - Scan chains are traced and shifted. No stuck-at patterns are made.
   * - Port paths in flat timing
     - The flat run judges paths between registers and macros of both
       levels. Port paths are judged by each level's own sign-off (design
       review row F5).

Known weaknesses
----------------

These are known and not yet answered by a test:

* The bench does not yet arm link errors under free traffic, nor inject into
  a free-list word under traffic (see the ``link_traffic`` bullet below), so
  ``link_armed``'s survivor stays.
* The purge check is not tight enough to fail a scanner at half its rate.
  Reading the present check shows that the 32 cycles allowed for each other purge assume a 32-cycle
  round, which holds only while the sweep competes for the timestamp port
  (16 otherwise), that after a ``TB_DIV`` change the bench's tick can be
  several ticks off the design's until the write's response, that an
  inspection dropped because its head left holds off the other queues
  with no report and no allowance, and that a packet that becomes the head
  more than 4,096 cycles after its header's response is timed from the
  cycle at which it became the head, so the check adds nothing behind
  heads held through the wrap (the runs that hold them check those purges
  themselves).
* The bench's check that it sends no dequeue command while the core is in
  reset has not been seen to fail: the bench's own driver never does.
* The design gives no bound on the time from a header to its enqueue. The
  bench takes a packet as queued 200 cycles after its header response, or once
  a packet of the quad accepted after it has been dequeued or purged, since
  the quad enqueues in order (a route discard counts 8 cycles late, because it
  can pass an enqueue that waits for the write buffer). After a route discard
  has waited more than 60 cycles for a credit, the 200 cycles start again. A
  probe of quad 0's enqueues in the ten frozen runs found 10 to 53 cycles from
  acceptance. The filling direction of the status check and the start of the
  purge check both wait for this.
* The purge check starts when the model is certain that a head has expired. At
  128 cycles per tick that can be two ticks after the head fell due, and a
  slow purge within that time is not caught. The bound is a worst case, and
  the runs reach at most 40 cycles beyond the allowances, so a scanner at half
  speed passes.
* While the other queues of a quad keep expiring, each of their purges adds 32
  cycles, so there is no bound for a single head. The check still holds the
  quad to one purge in every 100 counted cycles, plus the allowances for
  headers and done reports.
* A head with an injected uncorrectable entry is never followed, even once the
  enqueue behind it has written it clean, because after the ECO such a head
  can stay exempt.
* After the ECO, the purge check adds nothing for the one inspection of a
  refused head, maintenance packet or doorbell, which the bench cannot see.
  The specification allows a round for it, and the runs pass inside the
  margin.
* ``link_traffic`` arms an injection only on a quad whose link writes are
  quiet: its headers and done reports are held, every header has been looked
  up (200 cycles after its response), no discard has come for 16 cycles and no
  head can expire within 16 ticks. The other three quads keep their traffic.
  Under free traffic the bench cannot tell which write takes the flip, because
  neither the enqueue nor the free list's spill writes are visible at the
  ports. An injection into a free-list word under traffic is not run.
* ``link_traffic`` avoids the race between the removal of a flipped entry and
  the enqueue behind it. It sends no command to such a queue while the
  enqueue behind may be in flight, and sends no packet behind a flipped tail
  that may expire within that time. The model counts any race it meets, and
  ``link_traffic`` fails on one. The other runs accept either outcome of a
  race.
* The model takes a removal's head read as four cycles before its response or
  discard report.
* The table run has one fixed stimulus. Its table errors, route change and
  purges each use a few chosen entries and settings. It injects no
  timestamp parity or link error, so discard reason 3 and stopped queues are
  not run four-state, and it does not check a purge's queue order or delay,
  which the bench checks two-state.
* The four-state check runs on the RTL only, not on the netlists.
* The directed runs write the small route set alone, not every entry before
  their first header as the interface requires of software. Their headers
  look up only written entries, and the reference model reports a lookup
  that reaches an unprogrammed entry.
* After the parked heads are released, the purges of one quad do not take
  its four queues in turn. One queue waited up to 4 ticks (about 500 cycles)
  between two of its purges while the others purged, which the purge delay
  allows, since each other purge adds up to 32 cycles. The specification
  gives no order, so ``maint_traffic`` bounds only the time to the quad's
  last purge.
* A header queued after a drain has begun is still sent, and then fails
  the drain's checks. Every source of directed headers must stop before the
  drain.
* The purge check starts the age of a packet that becomes the head more
  than 4,096 cycles after its header response from the time at which it
  becomes the head. It therefore follows no packet behind the heads that
  ``maintenance``, ``sweep`` and ``doorbell_wrap`` hold through the wrap.
  These runs check those purges themselves.
* ``doorbell_wrap`` sees an age only through the purge that it causes. It
  shows that the ages behind a held doorbell stay above 16,383 ticks and
  below the wrap, not that the sweep cuts them to exactly 2^14.
* ``doorbell_traffic`` measures its lookup rate over 4,000 cycles, half the
  workload's window, so that the chain stays within the bench's time.

* An empty-queue answer is accepted unless a packet is certainly in the
  queue, which the bench judges from later packets of the same queue or
  from the header's age.
* A lookup may match any table version between its header's acceptance and
  its result, and the bench keeps 16 versions per entry. A stale entry is
  caught only if its header was accepted after the write's response.
* The lane test of R12 needs at least one table error in eight pairs of
  simultaneous lookups per corrupted copy. The interface does not promise
  that two lookups are ever granted together.
* Data on a port is not checked while its valid is low, because the
  interface leaves it free.
* In a simulation in which the reset is low from time zero, registers
  behind a closed clock gate see no reset edge, so the bench raises both
  reset pins for three cycles before asserting them. In silicon the
  asynchronous reset acts on its level. The top holds its gates open during
  reset; the partition's gates are not.
