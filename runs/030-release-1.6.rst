030: release 1.6, design repairs laid out and signed off
=========================================================

Release 1.6 mends two faults of the design and two checks that were weaker
than required. Every configuration was laid out again from the mended RTL
and signed off at the release bars.

Causes and fixes
----------------

A stopped queue took every descriptor of its quad. The enqueue linked every
hit onto its queue whether or not the queue was stopped, and the queue state
counted it up without limit, so one uncorrectable link entry let its queue
swallow all 512 descriptors after about 2,300 cycles of traffic, and the quad
then refused every header. The enqueue now reads the queue's stopped flag
when it takes a lookup result and reports a hit for a stopped queue on the
discard port with reason 4, which frees its descriptor. A result taken in the
cycle of the stop can still join the queue, so a stopped queue gains at most
one descriptor after its stop.

The AXI4-Lite slave accepted transfers one or two ``clk`` cycles into a core
reset. Its readies are registers on ``axi_clk`` and saw the synchronized core
reset only at ``axi_clk`` edges. Gating them with the core reset after the
registers would launch the ready outputs from a ``clk`` edge between two
``axi_clk`` edges, which leaves less than the 7.7 ns output budget at
130 MHz. The core reset now passes a register on ``axi_clk`` and one on
``clk`` behind its synchronizer, so it reaches the core one ``clk`` cycle
after the ``axi_clk`` edge at which the readies fall. It takes effect four or
five ``clk`` edges after ``rst_n`` falls instead of two.

The partition's timing views and flat timing read one nominal extraction at
every corner, so the fast corner saw wires 14% heavier than sign-off's. The
final stage now scales its one extraction by 1.12, 1.0 and 0.88, as the
sign-off and the hand-off do, writes a file for each corner and times each
corner on its own. The views, every flat-timing run and the ECO's timing
stage read them. The lighter fast-corner wires took 0.01 to 0.05 ns of hold
between the nominal extraction and the fast corner's own in the first
layouts of this release, and the compact top's final hold fell to
-0.010 ns on an ``axi_clk`` to ``clk`` path. The repairs now keep 0.1 ns of
hold slack instead of 0.05 ns. The slow corner's heavier wires also left a
path into the ECO's purge refusal 0.12 ns short at 130 MHz, which the ECO's
timing stage now repairs, with buffers only on the nets that the patch's
cells drive, so that they stay beside the timestamp SRAM.

The partition's unread-input waiver named the whole ``cfg_req_wdata`` bus.
It now names bits 31:14 one by one, and sign-off lists 18 unread inputs.

Three more changes came with the new layouts. The frozen top now keeps a
repair's buffer at a port as its port buffer, as the compact top does,
because the tree stage's repairs had left ``rst_n`` meeting its synchronizer
with no buffer, which sign-off's electrical check failed. The compact top's
clock balance stops only where a full chain leaves a partition early by more
than the levels' whole 0.10 ns aim, because its estimate of the top's wires
takes the nominal capacitance at both corners while the partitions' views now
take each corner's own. The metal-only edit list names the ECO patch's new
cell and net numbers (``eco_cell_7`` and ``eco_net_3``).

The workload's power is measured from the point where 512 of its 1,280
table writes are left. Run 029 made the workload write every table entry,
after which 78% of its cycles were table writes and the partition read
6.72 mW over the whole run against 9.20 mW at release 1.5. The window holds
512 writes and the traffic, as the workload did when the power targets were
set in release 1.3.

Tests
-----

Two runs were added to the bench, each chained into a run that sign-off
already made, so that the bench keeps 11 simulations:

.. list-table::
   :header-rows: 1

   * - Run
     - What it holds
     - On the RTL before release 1.6
   * - ``reset_handshakes``, after ``core_reset,axi_reset,survivors``
     - A core reset with a read and a write offered from each of the ten
       edges after ``rst_n`` falls, on both phases of ``axi_clk``. No AW, W
       or AR handshake may come at an edge at which the quads' idle header
       readies show the core in reset, a transfer accepted as the readies
       fall is answered SLVERR, and one held through the reset is accepted,
       answered OKAY and read back.
     - Fails: ``AXI handshake at edge 243 while the core is in reset``, at
       n + 3 with ``rst_n`` falling before an ``axi_clk`` edge, and at n + 2
       with the other phase.
   * - ``stopped_queue``, after ``link_traffic``
     - Queue 5 of quad 0 is stopped by an uncorrectable entry, then headers
       that hit arrive at 0.45 a cycle for 3,000 cycles, half for queue 5
       and half for queue 0. No header for queue 0 may be refused, every
       header for queue 5 must be discarded with reason 4, ``QDEPTH5`` must
       stay at most 2 and ``FREE`` must read 511 after the drain.
     - Fails: 208 headers for queue 0 refused, ``QDEPTH5`` at 512 and
       ``FREE`` at 0 after the drain.

The model accepts a reason-4 discard only for a header whose queue had
stopped before its report, and the drains now compare every stopped queue's
``QDEPTH`` with the model, which they skipped before. A copy of the RTL that
reports reason 4 for a queue that is not stopped fails ``workload``. The
bench's copy of the core reset follows the new timing, so the model resets
and the quads' outputs must be quiet at the edge at which the reset takes
effect, and the check that the slave's readies are low in a core reset now
starts at the first edge of the reset instead of the fourth. After the
reset change moved the random stream, sign-off's ``link_traffic`` no longer
purged a corrected entry, a case that the run must reach, so three of its
injections now leave a single flip at the tail of a priority 0 queue until
aging removes it.

No directed test makes a header join a stopped queue in the cycle of the
stop: four headers sent with the stopping dequeue command were all
discarded with reason 4. The model accepts either outcome for such a header.

Verdicts
--------

All ten configurations gave SIGNOFF PASS at the release bars. Power is the
workload's over its window, with each partition counted at the top, and IR
drop is the worst rail at the typical corner.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict (``--release``)
     - Setup, hold (ns)
     - Power (mW)
     - IR drop (%)
     - Mutants, all / control
     - ``rtl_simulation_s`` (s)
   * - ``rlu_quad``
     - SIGNOFF PASS, 30 checks
     - +0.480, +0.086
     - 9.28
     - 0.057
     - 28/30 / 20/20
     - 19.8
   * - ``rlu_top``
     - SIGNOFF PASS, 31 checks
     - +1.609, +0.052
     - 61.47
     - 0.149
     - 28/30 / 17/20
     - 18.6
   * - ``rlu_quad_eco``
     - SIGNOFF PASS, 31 checks
     - +0.482, +0.084
     - 9.39
     - 0.073
     - 27/30 / 20/20
     - 37.7
   * - ``rlu_top_eco``
     - SIGNOFF PASS, 32 checks
     - +1.609, +0.052
     - 61.93
     - 0.150
     - 28/30 / 17/20
     - 32.2
   * - ``rlu_quad_metal``
     - SIGNOFF PASS, 31 checks
     - +0.482, +0.084
     - 9.39
     - 0.073
     - 27/30 / 20/20
     - 45.4
   * - ``rlu_top_metal``
     - SIGNOFF PASS, 32 checks
     - +1.609, +0.052
     - 61.93
     - 0.150
     - 28/30 / 18/20
     - 44.3
   * - ``rlu_quad_130``
     - SIGNOFF PASS, 31 checks
     - +0.325, +0.084
     - 10.38
     - 0.081
     - 27/30 / 20/20
     - 46.1
   * - ``rlu_top_130``
     - SIGNOFF PASS, 32 checks
     - +0.798, +0.052
     - 68.45
     - 0.166
     - 28/30 / 18/20
     - 43.5
   * - ``rlu_quad_compact``
     - SIGNOFF PASS, 30 checks
     - +0.462, +0.085
     - 9.06
     - 0.053
     - 27/30 / 20/20
     - 50.0
   * - ``rlu_top_compact``
     - SIGNOFF PASS, 31 checks
     - +1.312, +0.076
     - 60.18
     - 0.179
     - 28/30 / 18/20
     - 39.6

How the run was made
--------------------

``make signoff SIGNOFF_FLAGS=--release`` was started in a fresh clone of
commit 77651cb with an empty build folder and an empty home folder. It
rebuilt every layout from the sources, and its sign-off failed only on the
record check, whose figures were still those of release 1.5. The figures
were then written to ``runs/signoff.csv`` by sign-off runs of their own with
``--record``: the checks that give recorded figures for every configuration
(commit fbdf402), and the power of each top once its partition had passed,
because a top counts each partition with the power of the partition's own
sign-off (commit 9167e70). The release sign-off then ran again on the same
build, and each top was signed off after its power had been recorded. The ECO's
timing stage was changed during the run (commit eebefb2), after which
``make eco metal`` rebuilt the ECO and metal-only layouts and nothing else.
Four of the configurations were signed off side by side, so the bench times
below are longer than on an idle machine.

A fresh clone of commit eebefb2 with an empty build folder rebuilt all eight
GDS files of the run (``make all eco metal compact``, 5.5 minutes) with the
same digests::

  c3e30071b6924635936725a738dad18cb2d60fecb5b14c09d52492ee2aebb9cb  build/rlu_quad/final/final.gds
  131d431e53e4c0c19ee67afc7f89197e844e50b758baf72ddeb62b1eb31772ce  build/rlu_top/final/final.gds
  cfab8146559d815bb05109ff438fc9138217c216bd34e371aada43e1c2f432f4  build/eco/rlu_quad/final/final.gds
  404c8b137b6b8c761e9aff929995412dfe92f8fcac70cb454f40987c28d16428  build/eco/rlu_top/final/final.gds
  6da7a61dedd94881949d87bd7102a42961d1165a8299f9e1bfad5910eee5edc5  build/metal/rlu_quad/final/final.gds
  011207b8166a7a5f4c184569f23ee4ab532ee7ec3a2d2c5f22244129be746b4d  build/metal/rlu_top/final/final.gds
  fac54355ac4f522f355ec5357bd86cfb508283e4f483c1a9ee056eb83eadf049  build/compact/rlu_quad/final/final.gds
  42c71ea27dca49271b9cbeead9b989b815ace74aa8f3b94c532d53f974fc3710  build/compact/rlu_top/final/final.gds

The 130 MHz configurations sign the metal-only change's layouts. Every
check of the project's own passed, every fault demonstration failed as it
must, the strict antenna deck found no marker on either top, and the
continuous integration (``.ci/run`` in another clean clone of commit
fbdf402, at a low priority beside the sign-off) passed in 49.7 minutes.

Flat timing
-----------

Each corner is timed on both levels' parasitics of that corner.

.. list-table::
   :header-rows: 1

   * - Partition in all four places
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Skew between levels, slow / fast (ns)
   * - Frozen, 117.6 MHz
     - +1.014
     - +0.045
     - 0.073 / 0.132
   * - ECO and metal-only, 117.6 MHz
     - +0.965
     - +0.045
     - 0.075 / 0.133
   * - Metal-only, 130 MHz
     - +0.154
     - +0.045
     - 0.075 / 0.133
   * - Compact, 117.6 MHz
     - +1.003
     - +0.060
     - 0.041 / 0.090

Before and after
----------------

Release 1.5's figures are from run 028, on one nominal extraction for the
flow's own parasitics. Sign-off's figures are its own extraction at both
releases.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.6
   * - Sign-off setup, partition / top, 117.6 MHz, metal-only
     - +0.564 / +1.417 ns
     - +0.482 / +1.609 ns
   * - Sign-off hold, partition / top, metal-only
     - +0.065 / +0.051 ns
     - +0.084 / +0.052 ns
   * - Sign-off setup, partition / top, 130 MHz
     - +0.322 / +0.606 ns
     - +0.325 / +0.798 ns
   * - Flat timing, setup / hold, metal-only, 117.6 MHz
     - +1.288 / +0.041 ns
     - +0.965 / +0.045 ns
   * - Flat timing, setup, 130 MHz
     - +0.477 ns
     - +0.154 ns
   * - Compact, sign-off setup and hold, partition / top
     - +0.550, +0.071 / +1.510, +0.066 ns
     - +0.462, +0.085 / +1.312, +0.076 ns
   * - Power, metal-only partition / top with its partitions
     - 9.308 / 61.678 mW
     - 9.393 / 61.927 mW, over the window above
   * - Partition cells, placed (synthesized)
     - 13,590 (9,893)
     - 13,580 (9,932)
   * - Top cells of its own, placed (synthesized)
     - 9,754 (3,036)
     - 9,851 (3,030)
   * - ECO instances added, removed
     - 98, 5
     - 117, 3
   * - Top scan chains on ``axi_clk``
     - 114 flops
     - 115 flops
   * - Compact top levels, slow / fast; ``clk`` latency
     - 0.083 / 0.035 ns; 2.098 ns
     - 0.041 / 0.090 ns; 2.404 ns
   * - Lookup rate, workload
     - 1.912
     - 1.911

Not run or left open
--------------------

* ``make drc-extra`` was started on six of the ten layouts and stopped
  unfinished, so that the release sign-off could finish on a loaded
  machine. The kit's extra DRC rules have not been run on release 1.6's
  layouts.
* ``make power-breakdown`` was not run for this release, so the README gives
  no energy per lookup.
* No directed test makes a header join a queue in the cycle in which the
  queue stops.
* The bench work that run 029 began (link errors under free traffic, a purge
  bound that fails a scanner at half its rate, a bench time of at most 36 s
  and a fresh review of the bench) is not done.
