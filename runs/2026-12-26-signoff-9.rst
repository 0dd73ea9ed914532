==================================================
Run signoff-9: whole sign-off of the 2.0 base
==================================================

``make -k signoff SIGNOFF_FLAGS=--record`` was run in a fresh clone of
commit 963ca88, placed beside the project's checkout, with an empty build
folder and an empty home folder. It synthesized the RTL with the change of
release 1.2, built the layout in one flow to the filled GDS and the
hand-off views, ran the own checks and the sign-off, and took 46 min 20 s
on 8 cores. The sign-off command is version 1.6d. Its verdict::

   SIGNOFF OPEN difrx (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record

The only open item is the kit's global TopMetal2 density rule, under its
'tool:' row in signoff/pending, at the same place as in signoff-7 and
signoff-8::

   fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1029.36, 920.43) in difrx

The final DEF had sha256 b669edef, the same as the working build of run
flow-1, and recording rewrote the rows of ``difrx`` in runs/signoff.csv.

Own checks
==========

Two own checks failed in this run, both for one fault of the Makefile: the
footprint check and its bad input named the LEF of the views through a
variable that was set further down, so make did not build the LEF before
them::

   FileNotFoundError: [Errno 2] No such file or directory: 'build/views/difrx.lef'
   make: *** [Makefile:293: check-footprint] Error 1
   sed: can't read build/views/difrx.lef: No such file or directory
   make: *** [Makefile:310: layout-cases] Error 2

Commit b5ccc35 sets the variable with the other paths. In the same clone,
updated to b5ccc35 (which changes neither the layout nor the sign-off's
inputs), ``make -k check-footprint layout-cases`` then passed in 2 min 43 s:
the footprint written from the LEF equals the record of release 1.2, outline
2058.720 by 1840.860 um, 170 signal pins and both supply pins, and the LEF
with ``reg_ack`` moved 0.48 um west was stopped with "the footprint
differs". Every other own check passed in the run itself: the clock report,
utilization, TopMetal2, scan shift through all 8 chains and its broken-chain
cases, the four-state simulations of the RTL and the netlist and their
cases, the reset sweeps, the CNT_LATE saturation run, the random starts,
the latency runs, the bench's 17 bad RTL copies and its clamp run, the
loop's settling on the model and the RTL, and the capture report.

Figures
=======

The figures are listed below. Slack is the worst of setup, recovery and
output setup, and of hold, removal and output hold.

.. table::

   ===================================  ===============================
   Figure                               2.0 base
   ===================================  ===============================
   setup slack, func, slow/typ/fast     0.413/1.749/2.417 ns
   hold slack, func, slow/typ/fast      0.216/0.138/0.069 ns
   setup slack, shift and capture,      14.831/18.313/20.268 ns
   slow/typ/fast
   hold slack, shift and capture,       0.350/0.181/0.092 ns
   slow/typ/fast
   capture hold between two trees,      0.098 ns (``clk_core`` into
   fast                                 ``u_ingress/u_return_sync``)
   clk_core insertion, slow             2.326 to 2.443 ns
   clk_mac insertion, slow              2.377 to 2.551 ns
   clk_div2 insertion, slow             2.663 to 2.806 ns
   clk_div4 insertion, slow             2.634 to 2.757 ns
   skew, largest                        0.174 ns (clk_mac)
   clk_core to divided latency          0.437 ns (clk_core to clk_div2)
   port skew (clocks check)             0.037 ns (clk_core), scan_clk
                                        0.332 ns
   static drop, VDD and VSS             0.059%, 0.030%
   power, workload, typ                 43.72 mW
   internal, switching, leakage         33.13, 10.57, 0.013 mW
   clock, sequential, combinational,    11.46, 25.33, 5.61, 1.33 mW
   macro
   synthesized cells, registers         44,622, 5,924
   placed cells, utilization            54,631, 56.6%
   wire length                          2.573 m
   lines and branches covered           98.7%, 97.9%
   mutants caught, all and control      29/30, 18/20
   equivalence to the RTL               5,605 of 5,925 next states
                                        proved, the rest on 64 random
                                        runs of 20,000 cycles
   density, Activ and Metal1 to         29.98% to 45.95%, every rule
   TopMetal1                            met
   density, TopMetal2                   0.00%, open
   drc, lvs                             TM2.c open, 11/11
   ===================================  ===============================

Against release 1.2 (run signoff-8), setup slack fell from 0.422 to
0.413 ns and hold from 0.094 to 0.069 ns, both at sign-off's own
extraction, and power from 44.17 to 43.72 mW, with 50 fewer synthesized
cells and 1% less wire. The insertion windows of ``clk_core`` and
``clk_mac`` moved 0.10 and 0.03 ns earlier to leave room for the fill, and
the latency difference between ``clk_core`` and ``clk_div2`` rose from
0.327 to 0.437 ns, as run flow-1 explains.

The fast corner's insertion is 0.991 to 1.052 ns for ``clk_core`` and
1.140 to 1.198 ns for ``clk_div2`` (build/flow/reports/clock_fast.rpt).
The command's mutant survivors are those of earlier runs: mutant 12
(``u_rob.u_ram5.a_men`` stuck at 1) and, of the control set, 93 (the
CNT_LATE saturation, killed by ``make late-saturation``) and 105
(``u_playout.run_core`` never reset), each with its reason in run record
bench-2.

What was not done
=================

The sign-off extracts the DEF, which carries no fill, so the timing above
is without fill. The fill's effect on this layout is measured in run
fill-4. The release run (``signoff run --release``) was not made, because
the 2.0 base is not a release.
