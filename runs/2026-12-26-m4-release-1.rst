=========================================================
Run m4-release-1: release run of the derivative (3.0)
=========================================================

``signoff run signoff/difrx_m4.toml --release`` ran on the derivative's
layout of the clean clone of run signoff-15 (commit b49e329, final DEF
e38c57d2), with its own output folder, in 14 min 45 s at 6 threads. A
release run judges the release bars, and nothing may be open in it::

   FAIL  drc          3 of 4 items passed, 796 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
           at (1029.36, 805.14) in difrx [open: tool: ...]
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL difrx_m4 (not signed off): 29 passed; failed: drc

TM2.c, the kit's global TopMetal2 density, failed alone, as it does for
the block at its releases (runs release-6 and release-7). The derivative
draws nothing on TopMetal2, which belongs to the chip, and every other
density rule passed. The ``record`` check found every figure within 2% of
runs/signoff.csv (the rows of run m4-signoff-2), and the mutant and
coverage checks passed at the release bars, with the design's own bench
alone: 28 of 30 mutants of the whole draw (93.3%) and 19 of 20 of the
control draw, lines 98.8% and branches 97.8%. The two survivors of the
whole draw are ``u_playout.pair_error[1]`` and ``u_regs.loop_kp[15]``
stuck at 0, which the register bench of tests/bench catches outside the
release bars, as on the block. Release 3.0 is handed off without sign-off on TM2.c alone, and 1.0
stays the signed-off release of the block.
