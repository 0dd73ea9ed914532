=========================================
Run cts-1: first clock tree, roots moved
=========================================

The first clock tree was built on the stitched layout with a fanout of 8 at
every level and a skew bound of 0.3 ns, and delay lines were then put after
the clock multiplexers. Setup missed on clk_core at the tree, and the
latency at the registers of clk_core fell into two groups.

The figures at the tree, on placement estimates at the slow corner, are
listed below.

.. table::

   ==========================  ===================  ===================
   Figure                      Before               After
   ==========================  ===================  ===================
   clk_core setup WNS, TNS     -0.880, -4.241 ns    -0.517, -0.609 ns
   clk_core failing ends       31                   2
   clk_core arrivals           1.71 to 2.78 ns      2.59 to 2.86 ns
   clk_core skew               1.07 ns              0.27 ns
   root cells                  die centre           under their ports
   ==========================  ===================  ===================

The tree builder had moved the clock multiplexers and the divider gates to
the centre of the die, resized the MAC multiplexer and made a copy of the
core multiplexer that drove half of the tree. The delay line went in after
the original multiplexer only, so half of the registers of clk_core were
clocked about 0.9 ns before the other half.

The root cells (both multiplexers, both divider gates and the clock port
buffers) are now placed under their ports, locked and kept under
dont_touch before the tree is built, and the tree is built without copies
of gates. The delay cells are put ahead of the tree's first pins, since
the root cells can no longer be buffered behind. The remaining setup miss
at the tree came from port budgets on ideal arrivals and was gone once the
constraints were read again after the tree (post-CTS WNS +0.709 ns).
