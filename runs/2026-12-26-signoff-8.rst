=========================================================
Run signoff-8: whole sign-off of releases 1.1 and 1.2
=========================================================

``make -k signoff SIGNOFF_FLAGS=--record`` was run in a fresh clone of
commit 490c551, placed beside the project's checkout, with an empty build
folder and an empty home folder. It rebuilt release 1.0 to its final
layout, the delivered layout of release 1.1 and the metal change of release
1.2, ran the own checks and the sign-off of each configuration, and took
93 min 45 s on 8 cores. The sign-off command is still version 1.6d, so the
open 'tool:' item was tried again for both configurations. The two
verdicts were::

   SIGNOFF OPEN difrx (not signed off): 29 passed; open: drc; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN difrx_eco (not signed off): 29 passed; open: drc; not applicable: rebuilt, levels, faults, record

The only open item of each is the kit's global TopMetal2 density rule, at
the same place as in signoff-7::

   fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1029.36, 920.43) in difrx

Layouts
=======

The rebuilt final DEF of 1.0 had sha256 8511b76d and the delivered DEF of
1.1 sha256 9b522163, as released, and ``make check-base`` and ``make
check-release-1p1`` passed. The ECO's DEF had sha256 5f5211a6, the same as
in the build of run eco-3, so the layout of release 1.2 rebuilds bit for
bit from its scripts. Recording left the rows of ``difrx`` in
runs/signoff.csv unchanged and added those of ``difrx_eco``.

Release 1.2
===========

The figures of the ECO's configuration are listed below with those of 1.1
from the same run. Slack is the worst of setup, recovery and output setup,
and of hold, removal and output hold.

.. table::

   ==================================  ===================  ===================
   Figure                              1.1 (difrx)          1.2 (difrx_eco)
   ==================================  ===================  ===================
   setup slack, func, slow/typ/fast    0.422/1.748/2.456    0.422/1.748/2.456
   hold slack, func, slow/typ/fast     0.285/0.167/0.094    0.286/0.167/0.094
   setup slack, shift and capture,     15.485/18.729/       15.482/18.728/
   slow/typ/fast (ns)                  20.564               20.564
   hold slack, shift and capture,      0.393/0.217/0.122    0.393/0.217/0.123
   slow/typ/fast (ns)
   clk_div4 insertion, slow            2.689 to 2.795 ns    2.690 to 2.827 ns
   clk_div4 skew                       0.105 ns             0.137 ns
   new sink, spare_12_sdfrbp_0         none                 2.827 ns, 0.173 ns
                                                            inside the window
   port skew (clocks check)            0.226 ns             0.226 ns
   static drop, VDD and VSS            0.061%, 0.035%       0.061%, 0.035%
   power, workload, typ                44.17 mW             44.17 mW
   synthesized cells                   44,672               44,498
   lines and branches covered          98.5%, 97.5%         98.7%, 97.9%
   mutants caught, all and control     29/30, 18/20         29/30, 18/20
   drc, lvs                            TM2.c open, 11/11    TM2.c open, 11/11
   ==================================  ===================  ===================

The other clocks are unchanged in 1.2: ``clk_core`` 2.423 to 2.585 ns,
``clk_mac`` 2.352 to 2.581 ns and ``clk_div2`` 2.662 to 2.782 ns, with a
latency difference between ``clk_core`` and a divided clock of 0.327 ns at
most (build/eco/reports/clock_slow.rpt). The flag's own paths at the slow
and fast corners are those of run eco-3, since the layout is the same: 27.586
and 30.699 ns of setup into it, 0.864 and 0.304 ns of hold, and 0.246 ns of
hold on its scan link into ``u_regs/gain[11]`` at the fast corner. In the
capture mode the worst hold into the ``clk_div4`` tree from another tree is
0.181 ns (``clk_core`` to ``u_regs/reg_rdata[5]``).

The frozen check against the delivered 1.1 DEF gave the figures below.

.. code-block:: text

   base_layers pass 0 changes
   pins pass 0 changes
   outline pass 0 changes
   layer/Via4 layer/Metal5 layer/TopVia1 layer/TopMetal1 layer/TopVia2 layer/TopMetal2  pass 0 changes
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 31

The equivalence checks of the command passed, ``equiv`` against the patched
RTL as synthesized on its own (44,498 cells) and ``rtl`` against the patched
RTL, as did the bench on both netlists (gatesim). The project's own checks
of 1.2 passed in the same run:

.. code-block:: text

   build/eco/equiv/eco/layout: EQUIVALENT, exit 0, 16.6 s, 507 MB
   equivalence cases: the layout of release 1.1 fails at the changed read data
   scan shift: chain 4 passed, 458 flops, 1283 bits compared
   scan shift: all 8 chains passed, 1740 shifts
   four-state: ID reads d1f00101, not the reset value
   four-state: no control output or divided clock unknown from reset to 1383 ns after release
   compare: layers that differ: Metal1.drawing Metal1.filler Metal2.drawing Metal2.filler
            Via1.drawing Via2.drawing Metal3.drawing Metal3.filler Via3.drawing
            Metal4.drawing Metal4.filler
   compare: pass, the 19 frozen layers are equal
   eco gds cases: every bad input was stopped for its own reason, and the refill gave the released GDS
   eco bench: 13 runs passed on the patched RTL
   eco bench cases: the released RTL and 7 bad copies were stopped
   eco model check: the model tests passed and the vectors are unchanged
   utilization 56.77 %, topmetal2: pass, every clock target is met

The masks that change against 1.1 are Metal1 to Metal4 and Via1 to Via3,
for the reasons given in the integration notes, section 1.4. Every layer
below Metal1 is equal, as are Via4, Metal5, TopVia1 and TopMetal1, fill
included.

Not checked
===========

The fill's effect on timing was not measured for 1.2 (the estimate of run
fill-3 is for 1.1, whose fill differs only on Metal1 to Metal4 near the
change). The chip's share of the drop limit is not included, as before.
