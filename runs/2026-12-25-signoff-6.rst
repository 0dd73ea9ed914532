================================================
Run signoff-6: whole sign-off with the new fill
================================================

``make -k signoff SIGNOFF_FLAGS=--record`` was run in a fresh clone of
commit 8b5b933, with an empty build folder and an empty home folder. The
commit carries the fill of run fill-3. The first invocation (signoff-6a,
46 min 31 s on 8 cores) rebuilt release 1.0 from synthesis to its final
layout, whose DEF equalled the released one (sha256 8511b76d, ``make
check-base``), ran the ECO stages of release 1.1 and the hand-off views,
passed every own check and ended::

   SIGNOFF OPEN difrx (not signed off): 28 passed; open: drc; not applicable: lock, rebuilt, levels, faults, record

Its ``lock`` check was not applicable because the clone stood outside the
project's folder, where the locked files are not found. The clone was moved
beside the project's checkout and ``make -k signoff SIGNOFF_FLAGS=--record``
run again on the same build. It rebuilt nothing, ran every own check again
and then the whole sign-off, in 36 min 36 s::

   SIGNOFF OPEN difrx (not signed off): 29 passed; open: drc; not applicable: rebuilt, levels, faults, record

The one open item is again the kit's global TopMetal2 density rule, listed in
signoff/pending with its 'tool:' reason::

   fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1029.36, 920.43) in difrx

Layout and Timing
=================

The delivered DEF is bit for bit that of run signoff-5 (sha256 9b522163),
since the fill goes into the GDS alone, so every figure that sign-off reads
from the DEF and its extraction equals signoff-5's. The slack of each mode
and corner is listed below, in ns.

.. table::

   =======  ===============  ======  =====
   Mode     Corner           Setup   Hold
   =======  ===============  ======  =====
   func     slow_1p08V_125C  0.422   0.285
   func     typ_1p20V_25C    1.748   0.167
   func     fast_1p32V_m40C  2.456   0.094
   shift    slow_1p08V_125C  15.485  0.393
   shift    typ_1p20V_25C    18.729  0.217
   shift    fast_1p32V_m40C  20.564  0.122
   capture  slow_1p08V_125C  15.485  0.393
   capture  typ_1p20V_25C    18.729  0.217
   capture  fast_1p32V_m40C  20.564  0.122
   =======  ===============  ======  =====

The worst capture hold paths at the fast corner are those of signoff-5:
0.139 ns inside the ``clk_core`` tree (``u_conceal/acc_q[15]``, scan input)
and 0.139 ns between two trees (``clk_core`` to the first stage of the
ingress's return synchronizer on ``clk_mac``). The clock report gives
``clk_core`` 2.423 to 2.585 ns, ``clk_mac`` 2.352 to 2.581 ns and the
divided clocks 2.661 to 2.795 ns at the slow corner. The frozen check
against release 1.0 passed with 1,125 added cells (825 spare cells and 300
tie cells), none removed, resized or moved, and 460 nets rerouted.

Density
=======

The density rules ran on the new fill in the drc check (density log)::

   Activ      Density % = 36.87%  [Min = 35.00%,  Max = 55.00%]
   Metal1     Density % = 45.92%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 38.45%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 39.41%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 39.85%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 36.67%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % = 29.94%  [Min = 25.00%,  Max = 70.00%]
   TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]

GatPoly stood at 23.70% (15% or more). Every window rule of Activ and
Metal1 to Metal5 passed, among them the two Metal2 and Metal3 windows at the
centre that the clock trial of run fill-2 missed (26.8% and 27.5% by the
fill script's count). The main deck and the extra rules found no other
marker, and the drc check ended 28.9 min into the run. LVS passed 11 of 11
items with the fill.

Figures before and after the new fill are listed below.

.. table::

   ===============================  ==============  ==============
   Figure                           signoff-5       signoff-6
   ===============================  ==============  ==============
   fill shapes, Metal1 to           901,388         704,856
   TopMetal1
   density, Metal1 to Metal5        42.8% to 48.5%  36.7% to 45.9%
   func setup, slow, with the       -0.319 ns       0.199 ns
   fill's capacitance (fill-2, -3)
   clk_core insertion, with the     3.159 to 3.423  2.514 to 2.665
   fill's capacitance (ns)
   drc items open                   TM2.c           TM2.c
   ===============================  ==============  ==============

Own Checks
==========

Both invocations ran the project's own checks with the same result, all
passing: the release 1.0 base check, the clock report, the utilization and
TopMetal2 checks, the scan shift simulation of all 8 chains, the four-state
simulations of the RTL and the delivered netlist, the reset sweeps, the
CNT_LATE saturation run, the random-start runs, the latency runs of every
bench test, the recovery loop's settling on the model and the RTL and the
capture report, with every bad-input case stopped.

What this run does not show is the same as in signoff-5, except that the
fill's effect on timing is now estimated (run fill-3). The estimate was
made in the working build on the same GDS, not in this run.
