==================================================
Run signoff-11: whole sign-off of the 2.0 base
==================================================

``make -k signoff SIGNOFF_FLAGS=--record`` was run in a fresh clone of
commit 3716b2a, beside the project's checkout, with an empty build folder
and an empty home folder, in 56 min 9 s on 8 cores. It rebuilt the 2.0
base in one flow, with the clock aims that run fill-4 led to, ran every own
check and then the sign-off command (version 1.6d)::

   SIGNOFF OPEN difrx (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record

The only open item is the kit's global TopMetal2 density rule, under its
'tool:' row in signoff/pending::

   fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1029.36, 920.43) in difrx

The final DEF had sha256 097ac877, the same as the working build, and
recording rewrote the rows of ``difrx`` in runs/signoff.csv. Run
signoff-10, a clone of commit 09c4b06, was stopped by hand after 27
minutes, when run fill-4 showed that its layout would change.

Own checks
==========

Every own check passed in this run: the clock report, utilization,
TopMetal2, the footprint against release 1.2's (outline 2058.720 by
1840.860 um, 170 signal pins, both supply pins) and the bad layout inputs
with the moved pin, scan shift through all 8 chains and its broken-chain
cases, the four-state simulations of the RTL and the netlist and their
cases, the 450 points of the reset sweeps, the CNT_LATE saturation run, the
random starts, the latency runs (predictor at most 8 ``clk_core`` cycles,
loop at most 5 ``clk_div4`` cycles, counted on the free-running clocks),
the bench's 17 bad RTL copies and its ``DELAY_CLAMPED`` run, the loop's
settling on the model and the RTL (within 10 ppm from packet 2,524 and
2,790), the capture report and the metal-fix method's test change and bad
inputs. The test change took a spare flop onto ``clk_div4`` and a spare
NAND2 onto three existing nets, routed 6 nets again, added, removed, moved
or resized no cell, and changed the masks Metal1 to Metal4 and Via1 to Via3
alone, with the clock windows still met (``clk_div4`` 459 sinks, 2.632 to
2.759 ns).

Figures
=======

The figures are listed below. Slack is the worst of setup, recovery and
output setup, and of hold, removal and output hold.

.. table::

   ===================================  ===============================
   Figure                               2.0 base
   ===================================  ===============================
   setup slack, func, slow/typ/fast     0.381/1.741/2.413 ns
   hold slack, func, slow/typ/fast      0.250/0.151/0.073 ns
   setup slack, shift and capture,      14.590/18.159/20.174 ns
   slow/typ/fast
   hold slack, shift and capture,       0.395/0.243/0.137 ns
   slow/typ/fast
   capture hold between two trees,      0.150 ns (``clk_core`` into
   fast                                 ``u_ingress/u_return_sync``)
   clk_core insertion, slow             2.327 to 2.446 ns
   clk_mac insertion, slow              2.336 to 2.453 ns
   clk_div2 insertion, slow             2.656 to 2.760 ns
   clk_div4 insertion, slow             2.632 to 2.759 ns
   skew, largest                        0.127 ns (clk_div4)
   clk_core to divided latency          0.392 ns (clk_core to clk_div2)
   port skew (clocks check)             0.041 ns (clk_core), scan_clk
                                        0.300 ns
   static drop, VDD and VSS             0.044%, 0.032%
   power, workload, typ                 43.79 mW
   internal, switching, leakage         33.14, 10.64, 0.013 mW
   clock, sequential, combinational,    11.49, 25.33, 5.64, 1.33 mW
   macro
   synthesized cells, registers         44,622, 5,924
   placed cells, utilization            54,680, 56.6%
   wire length                          2.595 m
   lines and branches covered           98.7%, 97.9%
   mutants caught, all and control      29/30, 18/20
   equivalence to the RTL               5,605 of 5,925 next states
                                        proved, the rest on 64 random
                                        runs of 20,000 cycles
   density, Activ and Metal1 to         29.91% to 45.90%, every rule
   TopMetal1                            met
   density, TopMetal2                   0.00%, open
   drc, lvs                             TM2.c open, 11/11
   ===================================  ===============================

Against the first layout of the 2.0 base (run signoff-9), ``clk_mac``
arrives 0.04 to 0.10 ns earlier and its skew fell from 0.174 to 0.117 ns,
the latency difference between ``clk_core`` and ``clk_div2`` fell from
0.437 to 0.392 ns, functional setup slack from 0.413 to 0.381 ns and power
rose from 43.72 to 43.79 mW. Against release 1.2 (run signoff-8, 44.17 mW),
setup is 0.041 ns and hold 0.021 ns smaller. The fast corner's insertion is
0.992 to 1.054 ns for ``clk_core`` and 1.130 to 1.177 ns for ``clk_div2``
(build/flow/reports/clock_fast.rpt). The mutant survivors are those of
signoff-9, each with its reason in run record bench-2.

What was not done
=================

The sign-off extracts the DEF, which carries no fill, so the timing above
is without fill. Run fill-5 measures the fill's effect on this layout. The
release run (``signoff run --release``) was not made, because the 2.0 base
is not a release.
