==================================================================
Run signoff-14: whole sign-off of release 2.1, TM2.c open
==================================================================

``make -k signoff`` was run on a clean clone of commit b48aabd with an
empty build folder and an empty HOME. It rebuilt the 2.0 layout from the
RTL, ran the project's own checks and signoff/difrx.toml on it, then made
the release 2.1 ECO on it, ran the ECO's own checks and
signoff/difrx_eco.toml. It took 119 min 12 s and ended with status 0.

The rebuilt 2.0 final DEF has sha256 119b6c59, which ``make
check-release-2p0`` checked, and the ECO's changed DEF has sha256
d42c37ea, both equal to the working build's. The ECO's GDS equals the
working build's on every layer (scripts/compare_gds_layers.py, no layer
differs). GDS files carry their write date, so their own sha256 differ
from build to build.

Both sign-off runs ended open on the kit's global TopMetal2 density rule
alone, each under its own 'tool:' row in signoff/pending::

   SIGNOFF OPEN difrx (not signed off): 28 passed; open: drc; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF OPEN difrx_eco (not signed off): 29 passed; open: drc; not applicable: lock, rebuilt, levels, faults
   fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1029.36, 920.43) in difrx

``lock`` had nothing to compare in the clone, which has no locked files
beside it. In the checkout, ``signoff lock`` passes, and CI runs the lock
check. The ECO's ``frozen`` check passed its nine items against the 2.0
final DEF, ``equiv`` proved the changed netlist equal to the patched RTL,
``record`` passed 18 of 18 against the figures recorded in eco-4's fix, and
``rtl`` left 319 of 20,491 compare points to random cycles, as in 2.0.

Every own check passed. Those of 2.0: the clock report, utilization,
TopMetal2, the footprint against release 1.2's, the bad layout inputs,
scan shift and its bad netlists, the four-state runs, the reset sweeps,
the CNT_LATE saturation run, the random starts, the latency runs, the bad
RTL copies, the recovery loop's settling, the capture report and the
metal-fix method's cases with the test change that it chose on the 2.0
layout. Those of 2.1: the base check, the mask comparison and its bad
inputs, equivalence with the patched RTL and the 2.0 layout's refutation
at ``reg_rdata``, the clock report, utilization, TopMetal2 and footprint
of the changed layout, scan shift, the capture report, the views and
their checks, the simulations of the patched sources with their bad
inputs (the released RTL and the netlist with the change undone, each
stopped on ``ID`` 0xd1f00200), and the metal-fix method's cases on the 2.1
layout::

   eco compare cases: every bad input was stopped for its own reason
   equivalence cases: the layout of release 2.0 fails at the changed read data
   eco sim checks: every run passed and every bad input was stopped
   metal eco cases: the test change passed, and every bad input was stopped for its own reason

Figures
=======

The figures of the two configurations are listed below beside release 2.0's
run signoff-13. The ECO's differ from 2.0's only in the last digits.

.. table::

   ===================================  ==============  ==============  ==============
   Figure                               signoff-13      signoff-14,     signoff-14,
                                                        difrx           difrx_eco
   ===================================  ==============  ==============  ==============
   setup slack, func, slow              0.631 ns        0.631 ns        0.631 ns
   setup slack, shift and capture,      14.259 ns       14.259 ns       14.260 ns
   slow
   hold slack, func, fast               0.078 ns        0.078 ns        0.078 ns
   hold slack, shift and capture, fast  0.101 ns        0.101 ns        0.101 ns
   capture hold between two trees,      0.123 ns        0.123 ns        0.123 ns
   fast
   clk_core insertion, slow             2.335 to 2.504  2.335 to 2.504  2.335 to 2.504
   clk_mac insertion, slow              2.335 to 2.506  2.335 to 2.506  2.335 to 2.506
   latency difference, core to divided  0.416 ns        0.416 ns        0.416 ns
   static drop                          0.053%          0.053%          0.053%
   power, workload, typical             21.996 mW       21.996 mW       21.996 mW
   synthesized cells                    35,104          35,104          35,105
   wire length                          2,319,292 um    2,319,292 um    2,319,391 um
   DRC, LVS                             TM2.c only,     TM2.c only,     TM2.c only,
                                        11 of 11        11 of 11        11 of 11
   lines and branches covered           98.8%, 97.8%    98.8%, 97.8%    98.8%, 97.8%
   mutants caught, all and control      96.7%, 95.0%    96.7%, 95.0%    96.7%, 95.0%
   ===================================  ==============  ==============  ==============

The ECO's synthesized netlist, which only the proofs read, has one cell more
than 2.0's: the ID's bit 0 now needs a gate. The changed layout's two
spare cells and their wires add 99 um of wire and 0.07 uW. The density
rules other than TM2.c pass, Metal5 at 35.23% (the fill keep-out's report
on the ECO's GDS, fill-9).

What was not done
=================

The release run of the ECO's configuration is run release-7. The fill's
effect on timing is measured outside this run (fill-9).
