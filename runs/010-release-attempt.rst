010: first release run, the top's record check fails
=====================================================

``make signoff SIGNOFF_FLAGS=--release`` was run in a fresh clone of
commit a91d889, beside the folder of the locked limits, with an empty home
folder. It was stopped after the first three configurations.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
   * - ``rlu_quad``
     - SIGNOFF PASS, 30 checks, a release
   * - ``rlu_top``
     - SIGNOFF FAIL, 30 passed, ``record`` failed
   * - ``rlu_quad_eco``
     - SIGNOFF PASS, 31 checks, a release
   * - ``rlu_top_eco``
     - stopped

The top's record check::

  FAIL  record       15 of 16 items passed, 0 s
          fail setup_slack_ns: 1.143, recorded as 0.58035 (within 0.17)

The clean build's top was another layout than the working build's. The
via correction of run 009 changed the partition's timing views, which the
top's clock tree and repairs read, but each layout stage's stamp held only
its scripts, settings and constraints, so the working build kept the top
that had been built with the older views. Each stage's stamp now counts
the partition's LEF and timing views. The working build then rebuilt the
top from the scan stage, and its GDS equals the clean build's byte for
byte (SHA-256 0b52e129...).

The top and the top with the ECO were signed off again on that layout,
with ``--record``:

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - ``rlu_top``, run 007
     - ``rlu_top``, now
     - ``rlu_top_eco``, now
   * - Verdict
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks
   * - Setup slack (ns)
     - +0.580
     - +1.143
     - +1.147
   * - Hold slack (ns)
     - +0.065
     - +0.052
     - +0.052
   * - Cell area (um2)
     - 171,085
     - 174,410
     - 174,410
   * - Power (mW)
     - 68.67
     - 68.90
     - 69.46

The top's worst setup path is still a scan input that passes to
``u_quad0`` (``scan_in[5]`` to ``u_quad0/scan_in[2]``, +1.143 ns), and the
worst one between registers and macros is now a level-0 SRAM read
(+1.170 ns). The worst hold path moved to the read bus, ``rbus_in[55]`` to
``u_rbus_station1.bus_out[55]`` at the fast corner (+0.052 ns), which the
repair holds at its margin. The partition, its ECO and their GDS did not
change. The release DRC leaves out the kit's extra rules for blocks of
over 10,000 cells, which run 008 and run 009 ran and passed.
