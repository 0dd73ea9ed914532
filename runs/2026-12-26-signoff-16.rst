=========================================================
Run signoff-16: the derivative's part from a clean clone
=========================================================

Run signoff-15 left one own check of the derivative unrun for want of a
make rule. After the fix (commit 2abab5b), a clean clone of commit
39b8370 with an empty build folder and HOME, beside the locked files, ran
the derivative's part of the whole sign-off alone, ``make -k signoff-m4``,
in 56 min 7 s with status 0. The block's part is unchanged by the fix and
stands in run signoff-15.

The derivative was rebuilt from synthesis to its final DEF e38c57d2, the
layout of signoff-15 and release 3.0, and every own check passed: the clock
report, utilization, TopMetal2 and footprint checks, the bad layout inputs,
scan shift and its cases, the simulation checks with the read check, the
read cases, the ``ID`` cases, four-state on the routed netlist with the
bench of 0xD1F0_0201 stopped on the ``ID``, the reset sweeps, the
random-start runs, the capture report and the metal-fix method's cases.
The sign-off command gave::

   PASS  lock         3 of 3 items passed, 0 s
   OPEN  drc          3 of 4 items passed, 1484 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN difrx_m4 (not signed off): 29 passed; open: drc

with TM2.c alone open under its 'tool:' row, and its figures equal those
of signoff-15.
