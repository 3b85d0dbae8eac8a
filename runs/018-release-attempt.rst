018: release 1.2 attempt, the metal-only sources and netlist not built
=====================================================================

``make signoff SIGNOFF_FLAGS=--release`` was run in a fresh clone of commit
8a862bf, beside the folder that holds the locked limits, with an empty home
folder and an empty build folder. It was stopped after 51 minutes, during
the sign-off of ``rlu_top_metal``, because ``rlu_quad_metal`` had already
failed.

The four configurations of release 1.1 gave SIGNOFF PASS with the release
bars, with run 017's slacks, power and wire lengths::

  SIGNOFF PASS rlu_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS rlu_top: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS rlu_quad_eco: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS rlu_top_eco: 32 passed; not applicable: rebuilt, faults

The metal-only partition failed every check that reads its sources::

  ERROR coverage     0 of 1 items passed, 0 s
          error run: the design's files: there is no file build/metal/src/rtl/common/rlu_clock_gate.v
  SIGNOFF FAIL rlu_quad_metal (not signed off): 19 passed; failed: design, bench, coverage, mutants, gatesim, size, equiv, rtl, macros, power, ir, record; not applicable: rebuilt, levels, faults

Cause: the patched sources (``build/metal/src``) and the synthesized
netlist of the RTL with both patches, which sign-off reads for its
``design`` and ``equiv`` checks, are made only on the way to the metal
synthesis. ``make metal`` named the layout, the views and the checks but
not that netlist, and the layout starts from the ECO's database, so in a
clean checkout nothing made them. In the working build they had been made
by hand with ``make build/metal/rlu_quad/synth/synth.v``, which is how the
earlier sign-off runs of the two configurations passed.

Fix: ``make metal`` makes the synthesized netlist, and with it the patched
sources. The layout checks that ran on the metal-only partition passed
(placement, frozen, structure, routing, antenna, DRC, LVS, timing), with
+0.384 ns of setup and +0.076 ns of hold slack. Run 019 repeats the release
from the fixed commit.
