023: release 1.3, make signoff with the release bars from a clean checkout
===========================================================================

``make signoff SIGNOFF_FLAGS=--release`` was run in a fresh clone of commit
3138f24, beside the folder that holds the locked limits, with an empty home
folder and an empty build folder. It rebuilt the frozen design, the ECO and
the metal-only change from the sources with the 130 MHz grade's
constraints, signed off the eight configurations with the release bars,
ran the project's own checks and wrote the hand-off views of the four sets.
It ended with exit status 0 after 90 minutes, with the project's continuous
integration (``.ci/run`` in another clean clone) running beside it. Commit
3138f24 is release 1.3. Release 1.2 (commit 564290f) stays buildable: a
fresh clone of it with an empty build folder rebuilt its six GDS files with
their recorded digests (run 022).

The layouts are those of run 022: the six GDS files of the clean build
have the working build's SHA-256 digests (the grade's configurations sign
the metal-only files)::

  59afe03d8e67c4069df210b68162a13f6c56fca4d78e6c8527638671cfe5e44d  build/rlu_quad/final/final.gds
  a14bce4683783f44583d5dc26bab8ca2af352d9c68f5977c3cf82be79b59521f  build/rlu_top/final/final.gds
  337f8bb9c3275add057cdfdf7fc8254f335f2747c615fc8b98da8a0d60b15fa6  build/eco/rlu_quad/final/final.gds
  2867777062717dadf62a9e99d0ec8561f9c43070e64ae510e7b6ba4d5e42f2b5  build/eco/rlu_top/final/final.gds
  bf969d72dbcd5e85964ee2f7fe2f81811786f89044c241b74b98c06dd29e8d63  build/metal/rlu_quad/final/final.gds
  be167ec9d8948d9a21dac77042948a4d2faf8c24d89c571d0468f45f5bd03fdc  build/metal/rlu_top/final/final.gds

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict (``--release``)
     - Setup, hold (ns)
     - ``rtl_simulation_s`` (s)
   * - ``rlu_quad``
     - SIGNOFF PASS, 30 checks
     - +0.594, +0.068
     - 11.9
   * - ``rlu_top``
     - SIGNOFF PASS, 31 checks
     - +1.518, +0.070
     - 12.6
   * - ``rlu_quad_eco``
     - SIGNOFF PASS, 31 checks, ``eco_changed_cells`` 100 (at most 263)
     - +0.596, +0.068
     - 22.6
   * - ``rlu_top_eco``
     - SIGNOFF PASS, 32 checks
     - +1.518, +0.070
     - 21.1
   * - ``rlu_quad_metal``
     - SIGNOFF PASS, 31 checks, cells added, removed, resized and moved 0, 0, 0, 0
     - +0.596, +0.068
     - 23.2
   * - ``rlu_top_metal``
     - SIGNOFF PASS, 32 checks
     - +1.518, +0.070
     - 23.0
   * - ``rlu_quad_130``
     - SIGNOFF PASS, 31 checks, at 7.692 ns
     - +0.185, +0.068
     - 24.6
   * - ``rlu_top_130``
     - SIGNOFF PASS, 32 checks, at 7.692 ns and 15.384 ns
     - +0.707, +0.070
     - 23.1

Sign-off's verdict lines::

  SIGNOFF PASS rlu_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS rlu_top: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS rlu_quad_eco: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS rlu_top_eco: 32 passed; not applicable: rebuilt, faults
  SIGNOFF PASS rlu_quad_metal: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS rlu_top_metal: 32 passed; not applicable: rebuilt, faults
  SIGNOFF PASS rlu_quad_130: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS rlu_top_130: 32 passed; not applicable: rebuilt, faults

Before and after
----------------

Run 019 is release 1.2 at 117.6 MHz, and its layouts at 130 MHz are those
timed in run 020. The metal-only change is the revision that ships in both.
Slow corner for setup, the worst of both corners for hold.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (runs 019, 020)
     - Release 1.3 (run 023)
   * - Partition setup, hold, sign-off at 117.6 MHz (ns)
     - +0.384, +0.076
     - +0.596, +0.068
   * - Top setup, hold, sign-off at 117.6 MHz (ns)
     - +1.596, +0.048
     - +1.518, +0.070
   * - Partition setup, hold, sign-off at 130 MHz (ns)
     - -0.427 (recovery), +0.076
     - +0.185, +0.068
   * - Top setup and the partition clock pin's minimum period at 130 MHz (ns)
     - +0.785, -0.229
     - +0.707, +0.169
   * - Flat timing at 117.6 MHz, setup, hold (ns)
     - +0.582, +0.039
     - +0.981, +0.061
   * - Flat timing at 130 MHz, setup, hold (ns)
     - -0.229, +0.039
     - +0.170, +0.061
   * - Power on the workload, typical corner, partition and top, 117.6 MHz (mW)
     - 11.09, 68.81
     - 11.75, 72.01
   * - The same at 130 MHz (mW)
     - not run
     - 12.99, 79.60
   * - Static IR drop, partition and top, worst rail, 117.6 MHz
     - 0.054%, 0.114%
     - 0.040%, 0.155%
   * - The same at 130 MHz
     - not run
     - 0.044%, 0.171%
   * - Clock insertion, mean at the registers, sign-off, slow corner,
       partition and top (ns)
     - 1.494, 2.546 (run 015's layouts)
     - 1.172, 2.572
   * - Clock skew at the registers, flow's final report, slow and fast,
       partition; top
     - 0.177, 0.076; 0.421, 0.253 (run 015's layouts)
     - 0.345, 0.166; 0.302, 0.133
   * - Skew between the levels' means, flat timing, slow corner (ns)
     - 0.037 (run 015)
     - 0.208
   * - Clock offset of the link SRAM's read-data registers after its clock
       pins, slow and fast (ns)
     - none; the port A registers were clocked 0.19 ns before ``A_CLK``
     - +0.27, +0.10 at both ports
   * - Partition cells placed, frozen and ECO, spare cells apart
     - 13,196 and 13,286
     - 13,651 and 13,745
   * - Top cells placed
     - 9,452
     - 9,563
   * - ECO cells changed (at most 263); metal-only nets rerouted
     - 94; 3
     - 100 (97 added with the 4 reset buffers, 3 removed); 2
   * - Partition wire length, metal-only (um)
     - 943,638
     - 962,570
   * - Top wire length (um)
     - 2,323,328
     - 2,394,696
   * - ``rtl_simulation_s``, metal-only top (s)
     - 35.9
     - 23.0 (23.1 at 130 MHz)

Power at 130 MHz is 10.5% above that at 117.6 MHz at both levels, as the
clock is: the workload's energy per cycle does not change with the period.
At 117.6 MHz the new layouts take 6% more than release 1.2's, from the
buffers that the tighter constraints and the read-data offset add.

The classes of run 020
----------------------

Recovery from ``rst_n`` (-0.427 ns, 53 endpoints). The reset input's 5.0 ns
budget leaves 2.69 ns of the 7.692 ns period, before the recovery time and
the uncertainty, for the reset tree, and release 1.2's tree was built and
repaired for 8.503 ns. With the flow's constraints
at the grade, the repairs build the tree for 7.692 ns, and the worst
recovery at 130 MHz is +0.295 ns (``u_link_sram.a_rdata[25]``). The ECO's
exempt registers, which release 1.2 hung on one small leaf buffer (row M1),
now have four buffers of their own, and the slot registers lose 0.014 to
0.034 ns to the ECO instead of 0.57 ns (run 022).

Link SRAM port A read (-0.231 ns). The macro's access time at the slow
corner (6.913 ns with its load buffer) and the register's setup
(0.407 ns) did not fit in 7.692 ns with the registers clocked 0.19 ns
before the SRAM. The 64 read-data registers are now clocked 0.27 ns after
the SRAM's clock pins, and the reads close at +0.264 ns (``a_rdata[29]``)
and +0.192 ns (``b_rdata[25]``). The registers that they feed lose the
offset and close at +0.185 ns (``b_rdata[21]`` to
``u_aging.inspected_entry[24]``), the partition's worst path at 130 MHz.

``lkq_ready`` to the lookup clock gates (-0.226 ns). At 6.3 ns outside the
grant left 1.14 ns to gates clocked 0.65 ns early. With 5.8 ns outside the
gates close at +0.367 ns (``u_issue_gate``) and +0.523 ns
(``u_request_gate``), and flat timing measures the grant 1.0 ns inside the
budget in the worst placement.

Lookup request outputs (-0.094 ns). At 7.0 ns outside the partition had
0.44 ns for clock-to-output and the port buffer. The request's outside
share now follows the period, 6.3 ns at 130 MHz and 7.1 ns at 117.6 MHz,
and the outputs close at +0.596 ns at both clocks (``lkq_id[6]``).

The top's partition clock pin minimum period (-0.229 ns). It followed the
partition view's port A read, and is +0.169 ns with the new view.

Flat timing (-0.227 to -0.229 ns). It followed the port A read in all four
partitions, and passes at +0.170 ns (setup) and +0.061 ns (hold, fast
corner) with the metal-only partition, in both modes.

Worst paths
-----------

``runs/023-worst-paths.rst``, generated by ``flow/scripts/worst_paths.py``
from this run's sign-off folders, gives for every configuration the worst
setup and hold path in each mode at each corner, and the worst path between
registers and macros where the worst starts or ends at a port. The
partitions' at the slow corner in mode ``func``:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup, worst
     - Setup, between registers and macros
   * - ``rlu_quad``
     - +0.594, ``u_lookup.lkq_id[6]`` to the output ``lkq_id[6]``
     - +1.004, ``u_link_sram.u_macro/B_DOUT[25]`` to
       ``u_link_sram.b_rdata[25]``
   * - ``rlu_quad_eco``, ``rlu_quad_metal``
     - +0.596, the same output
     - +0.996, ``u_link_sram.b_rdata[21]`` to
       ``u_aging.inspected_entry[24]``
   * - ``rlu_quad_130``
     - +0.185, ``u_link_sram.b_rdata[21]`` to
       ``u_aging.inspected_entry[24]``
     - the same

At 117.6 MHz the partitions' worst path is the lookup request output, whose
budget now keeps the same 1.392 ns inside at either clock. At 130 MHz it is
the register that a read-data register feeds, which loses the clock offset
(see the classes above). Every top's worst setup path in mode ``func`` is
the scan input ``scan_in[5]`` to ``u_quad0``'s ``scan_in[2]`` pin, a path
that only the partition's budget of 4.0 ns constrains in that mode
(+1.518 ns at 117.6 MHz, +0.707 ns at 130 MHz).

The kit's extra DRC rules
-------------------------

The release bars leave out the kit's extra DRC rules on a design of over
10,000 cells. ``make -j2 drc-extra`` ran sign-off's DRC with all 862 rules
on the eight configurations' layouts in the working build of run 022, whose
GDS files are those of this run, each in its own folder. Every one passed
with no marker (the check's status and its deck line)::

  rlu_quad pass ran 862 KLayout rules
  rlu_top pass ran 862 KLayout rules
  rlu_quad_eco pass ran 862 KLayout rules
  rlu_top_eco pass ran 862 KLayout rules
  rlu_quad_metal pass ran 862 KLayout rules
  rlu_top_metal pass ran 862 KLayout rules
  rlu_quad_130 pass ran 862 KLayout rules
  rlu_top_130 pass ran 862 KLayout rules

Bench time and continuous integration
-------------------------------------

Sign-off's ``rtl_simulation_s`` stayed under its 40 s at every
configuration, at most 24.6 s (``rlu_quad_130``); the grade's top took
23.1 s against run 019's 35.9 s for the same bench, on another machine. No
simulator setting was changed. ``.ci/run`` passed on commit 3138f24 in
1614 s with an empty home folder, beside this run.

Not run or not met
------------------

The density rules were not run, as in every release: the block has no
metal fill. The four-state check runs on the RTL, which has no spare cells.
The strict antenna deck (``make antenna-strict``), which runs outside
sign-off, found no marker on the new top's GDS (``PASS strict antenna deck
on rlu_top: 0 markers in 31 rules``, in the working build of run 022 with
the same GDS). The metal-only change needs the masks from Metal1 to Metal5 and Via1
to Via4; the router found no route below Metal5 (run 022).
