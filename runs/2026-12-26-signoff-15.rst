==================================================================
Run signoff-15: whole sign-off of the block and the derivative
==================================================================

A clean clone of commit b49e329 with an empty build folder and an empty
HOME, beside the locked files, ran ``make -k -j2 signoff``: the block's
part (release 2.0 and the release 2.1 ECO) and the derivative's part side
by side. It took 103 min 14 s and ended with status 2, from one own check
of the derivative. The three configurations' verdicts were::

   SIGNOFF OPEN difrx_m4 (not signed off): 29 passed; open: drc
   SIGNOFF OPEN difrx (not signed off): 29 passed; open: drc
   SIGNOFF OPEN difrx_eco (not signed off): 30 passed; open: drc

drc was open on TM2.c alone in each, under its 'tool:' row, and ``record``
passed in each (19, 18 and 18 figures). The rebuilt layouts were those of
the releases: the 2.0 final DEF 119b6c59 (``make check-release-2p0``), the
2.1 ECO DEF d42c37ea and the derivative's final DEF e38c57d2, the layout
of runs m4-cts-2 and m4-signoff-2. The clock-tree change of commit d832e08
therefore leaves the block's layouts as released.

The lock check compared the locked limits and testbench beside the clone
and passed for all three configurations. The block's own checks all
passed, as in run signoff-14, and its figures equal signoff-14's.

The derivative
==============

Every own check of the derivative passed but one: the layout checks
(clock report, utilization 57.49%, TopMetal2, its footprint record), the
bad layout inputs, scan shift through its eight chains (785 to 786 flops at
most, 1,636 shifts) and its cases, its simulation checks with the read
check (every bench run, the latency runs, the register bench, four-state
on its RTL, the model, the ``ID`` cases and the read cases), the reset
sweeps and random-start runs, the capture report and the metal-fix
method's cases on its layout. The four-state run on its routed netlist
failed to start::

   make[1]: *** No rule to make target 'build/m4/flow/results/final.v',
            needed by 'm4-four-state-netlist'.

The target named the routed netlist without a rule that builds the layout,
so in a clean build it came before the final DEF. Commit 2abab5b makes the
netlist depend on the final DEF. The same run on the clone's routed
netlist, from the checkout with that commit, then passed: clean from reset,
and the bench that expects 0xD1F0_0201 stopped on the ``ID``. Run
signoff-16 runs the derivative's part again from a clean clone.

The derivative's sign-off figures are listed below, with the capture
report's hold between two trees.

.. table::

   ===================================  ====================================
   Check                                Result
   ===================================  ====================================
   setup, func, slow                    0.676 ns (recovery 0.545 ns)
   hold, func, fast                     0.063 ns
   setup, shift and capture, slow       16.016 ns
   hold, shift and capture, fast        0.103 ns
   capture hold between two trees,      0.125 ns (clk_mac to clk_core)
   fast
   insertion, slow                      clk_core 2.325 to 2.492 ns,
                                        clk_mac 2.343 to 2.504 ns,
                                        clk_div2 2.628 to 2.794 ns,
                                        clk_div4 2.662 to 2.765 ns
   latency difference                   0.381 ns
   static drop                          0.045% VDD, 0.035% VSS
   power, workload, typical             20.65 mW
   die area                             3,315,116 um2
   output rate                          15.001 Msps
   lines and branches                   98.8%, 97.8%
   mutants (all, control)               30 of 30, 19 of 20
   ===================================  ====================================

CI
==

``.ci/run`` passed on clean clones with an empty HOME at commit 6ac1b02
(13 min 51 s) and at commit b8e904a (13 min 23 s), each with the
derivative's CI part (``make m4-ci m4-ci-place``).
