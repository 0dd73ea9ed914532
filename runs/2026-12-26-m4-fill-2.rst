=========================================================
Run m4-fill-2: the fill's effect on the released layout
=========================================================

``make m4-fill-timing`` measured the fill of the derivative's second
layout (final DEF e38c57d2, run m4-cts-2), which run signoff-15 rebuilt
from a clean clone and which is release 3.0. It ran in a build folder of
its own with the two extractions side by side, in 46 min. The fill adds
18.7% (floating) and 21.1% (grounded) to the total net capacitance.

.. table::

   ========  =====  ======  ==========  ==========  ==========
   Mode      Check  Corner  Unfilled    Floating    Grounded
   ========  =====  ======  ==========  ==========  ==========
   func      setup  slow    0.553       0.360       0.293
   func      hold   fast    0.063       0.067       0.067
   shift     hold   fast    0.094       0.101       0.102
   capture   hold   fast    0.094       0.101       0.102
   ========  =====  ======  ==========  ==========  ==========

Hold with the fill is positive in every mode and rises slightly, and setup
keeps 0.293 ns. The clock report with the fill met every window with every
sink at least 0.106 ns inside it, as listed below for the fill grounded
(the floating fill gives margins 0.005 ns wider).

.. table::

   ==========  ==================  ===========  ============
   Clock       Sinks (ns)          Low margin   High margin
   ==========  ==================  ===========  ============
   clk_core    2.424 to 2.594      0.224        0.106
   clk_mac     2.384 to 2.531      0.184        0.169
   clk_div2    2.711 to 2.876      0.211        0.124
   clk_div4    2.768 to 2.865      0.268        0.135
   ==========  ==================  ===========  ============

The latency difference at the registers that exchange data is 0.368 ns
with the fill (``clk_div4`` back to ``clk_core``), against 0.381 ns
without it. Compared with run m4-fill-1 on the first layout, the divided
clocks' late margins rise from 0.056 and 0.052 ns to 0.124 and 0.135 ns,
and ``clk_core``'s from 0.092 to 0.106 ns. The figures are estimates, as
for the block: Magic's extraction and the ratio method of the fill
measurement, on the sign-off corners' parasitics.
