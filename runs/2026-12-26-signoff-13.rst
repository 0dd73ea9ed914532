==========================================================
Run signoff-13: whole sign-off of release 2.0, TM2.c open
==========================================================

``make -k signoff SIGNOFF_FLAGS=--record`` was run on a clean clone of
commit 28cd2bc (95 register clock gates, build 11 of run flow-2) with an
empty build folder and an empty HOME. It took 60 min 13 s. The rebuilt
final DEF has sha256 119b6c59, the same as the working build's, and the
run ended::

   SIGNOFF OPEN difrx (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record

The one open item is the kit's global TopMetal2 density rule, under its
'tool:' row in signoff/pending::

   fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1029.36, 920.43) in difrx

The ``rtl`` check, which stopped signoff-12, passed::

   PASS  rtl          7 of 7 items passed, 838 s
        note: not a full proof: 319 of 20491 compare points rest on 20000 random cycles (u_conceal.product[0][10], ...)

Of the project's own checks, ``make metal-eco-cases`` failed again,
because its test change had been made again on build 7 and named a clock
net that build 11 no longer has::

   Error: metal_eco_netlist.tcl, 104 change list: no net clknet_leaf_2_u_regs__0004_

The change lists were made again for build 11 (run record release-6).
Every other own check passed: the clock report, utilization, TopMetal2,
the footprint against release 1.2's, the bad layout inputs, scan shift
through every chain and its bad netlists, the four-state runs, the reset
sweeps, the CNT_LATE saturation run, the random starts, the bad RTL
copies, the recovery loop's settling and the capture report.

Figures
=======

The figures of the run are listed below beside the 2.0 base.

.. table::

   ===================================  ==============  ==============
   Figure                               signoff-11      signoff-13
   ===================================  ==============  ==============
   setup slack, func, slow              0.381 ns        0.631 ns
   setup slack, func, typical, fast     -               1.834, 2.489 ns
   setup slack, shift and capture,      14.590 ns       14.259 ns
   slow
   hold slack, func, fast               0.073 ns        0.078 ns
   hold slack, func, slow, typical      -               0.201, 0.131 ns
   hold slack, shift and capture, fast  0.137 ns        0.101 ns
   capture hold between two trees,      0.150 ns        0.123 ns
   fast
   clk_core insertion, slow             2.327 to 2.446  2.335 to 2.504
   clk_mac insertion, slow              2.336 to 2.453  2.335 to 2.506
   clk_div2 insertion, slow             2.656 to 2.760  2.660 to 2.786
   clk_div4 insertion, slow             2.632 to 2.759  2.707 to 2.808
   skew, largest within a domain        0.127 ns        0.171 ns
   latency difference, core to divided  0.392 ns        0.416 ns
   static drop                          0.044%          0.053%
   power, workload, typical             43.79 mW        21.996 mW
   internal, switching, leakage         33.14, 10.64,   14.833, 7.151,
                                        0.013 mW        0.012 mW
   clock, sequential, combinational,    11.49, 25.33,   5.873, 9.522,
   macro                                5.64, 1.33 mW   5.279, 1.322 mW
   synthesized cells                    44,622          35,104
   placed cells                         -               46,369
   density, Activ and Metal1 to         29.91 to        28.12 to
   TopMetal1                            45.90%          46.45%
   DRC, LVS                             TM2.c only,     TM2.c only,
                                        11 of 11        11 of 11
   lines and branches covered           98.7%, 97.9%    98.8%, 97.8%
   mutants caught, all and control      96.7%, 90.0%    96.7%, 95.0%
   ===================================  ==============  ==============

Power fell by 21.79 mW, 49.8%, against the goal of 35.0 mW, which the
``goals`` check passed. Its breakdown is run record power-2. Metal5 is at
35.46% against the kit's minimum of 35%, the thinnest density margin of
the layout. The mutant draw set aside two survivors of the all draw (13
and 28) and one of the control draw (99) as changes of a RAM's idle pins,
and the design's own bench catches 90.0% and 95.0% of the draws, which
binds at a release.
