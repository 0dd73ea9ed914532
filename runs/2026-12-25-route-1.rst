=================================
Run route-1: first pass to GDS
=================================

The first full pass took the stitched layout through the clock tree,
post-CTS repair at both corners, shift-mode hold repair, global and
detailed routing, fill and the GDS merge. The delay lines aimed at a mean
insertion delay of 2.45 ns for clk_core and clk_mac on placement estimates,
with the divided clocks 0.25 ns later.

The layout routed clean, and timing was met on the extracted routes, as
listed below.

.. table::

   ==================================  ===============================
   Figure                              Value
   ==================================  ===============================
   global route overflow               0 (tightest gcell 97 %)
   router violations, check_drc        0, 0
   antenna violations                  0
   setup WNS, slow (clk_core)          0.700 ns, TNS 0
   hold WNS, fast (clk_mac)            0.053 ns, TNS 0
   design area (cells and macros)      2,063,633 um2
   stage run times                     CTS 12 s, global route 9 s,
                                       detailed route 7 s
   ==================================  ===============================

The clock report failed on every clock. The insertion delays on the
extracted routes at the slow corner are listed below.

.. table::

   ========  ===============  ========  ============
   Clock     Insertion (ns)   Skew      Target (ns)
   ========  ===============  ========  ============
   clk_core  2.129 to 2.269   0.140     2.2 to 2.7
   clk_mac   1.933 to 2.189   0.257     2.2 to 2.7
   clk_div2  2.144 to 2.393   0.249     2.5 to 3.0
   clk_div4  2.355 to 2.459   0.104     2.5 to 3.0
   ========  ===============  ========  ============

The estimates that set the delay lines read 0.16 ns (clk_core and the
divided clocks) to 0.22 ns (clk_mac) above the extracted routes. The aims
were raised by that much, to 2.63 ns for clk_core and 2.72 ns for clk_mac,
with the divided clocks 0.30 ns later (route-2).
