======================================================
Run signoff-7: whole sign-off of commit 5e210d3, again
======================================================

``make -k signoff SIGNOFF_FLAGS=--record`` was run in a fresh clone of
commit 5e210d3, placed beside the project's checkout, with an empty build
folder and an empty home folder. The commit adds only records and
documents to the one that run signoff-6 rebuilt (8b5b933). The run retried
the open 'tool:' item with the installed sign-off command, still version
1.6d. It took 49 min 6 s on 8 cores and ended::

   SIGNOFF OPEN difrx (not signed off): 29 passed; open: drc; not applicable: rebuilt, levels, faults, record

The only open item is again the kit's global TopMetal2 density rule, at the
same place as in signoff-6::

   fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1029.36, 920.43) in difrx

Results
=======

The build rebuilt release 1.0 to a final DEF with sha256 8511b76d and the
delivered DEF of release 1.1 with sha256 9b522163, both as in signoff-6, so
every figure that sign-off reads from the layout is unchanged. Recording
left runs/signoff.csv as it was. The main figures are listed below.

.. table::

   ==================================  ==================  ==================
   Figure                              signoff-6           signoff-7
   ==================================  ==================  ==================
   setup slack, func, slow             0.422 ns            0.422 ns
   hold slack, func, fast              0.094 ns            0.094 ns
   setup and hold, shift and capture   15.485, 0.122 ns    15.485, 0.122 ns
   clk_core insertion, slow            2.423 to 2.585 ns   2.423 to 2.585 ns
   divided clocks insertion, slow      2.661 to 2.795 ns   2.661 to 2.795 ns
   density, Metal1 to Metal5           36.7% to 45.9%      36.7% to 45.9%
   density, TopMetal1, TopMetal2       29.94%, 0.00%       29.94%, 0.00%
   frozen, lvs                         3 of 3, 11 of 11    3 of 3, 11 of 11
   drc items open                      TM2.c               TM2.c
   ==================================  ==================  ==================

The drc check took 30 min of the run (1,812 s), with the kit's extra rules,
which found no marker. Every own check passed: the release 1.0 base check,
the clock report, utilization, TopMetal2, scan shift through all 8 chains,
the four-state simulations, the reset sweeps, the CNT_LATE saturation run,
the random starts, the latency runs, the loop settling on the model and the
RTL, the capture report and every bad-input case.

The fill's effect on timing was not measured again in this run. The
estimate of run fill-3 was made on the same GDS.
