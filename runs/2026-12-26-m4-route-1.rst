=====================================================
Run m4-route-1: routing, ECO and fill of difrx_m4
=====================================================

The derivative went from the clock trees to its GDS in one run of the
block's stages (``make m4-gds``, 5 min 35 s at 8 threads). Global routing
ended with 15 tracks of overflow on 15 gcell edges and no edge short of
tracks, the tightest area at 86% of what detailed routing can fill.
Detailed routing, antenna repair and the three ECO passes left no DRC
violation and no antenna violation. The slacks of the final stage on
extracted wires are listed below (build/m4/flow/reports).

.. table::

   ========  ======  ============  ============
   Mode      Corner  Setup (ns)    Hold (ns)
   ========  ======  ============  ============
   func      slow    0.510         0.121
   func      fast    2.451         0.081
   shift     slow    20.143        0.303
   shift     fast    22.020        0.092
   ========  ======  ============  ============

The functional ECO padded the earliest sinks of each clock to 0.12 ns
inside the window's early edge and left every sink inside its aims:
``clk_core`` 2.331 to 2.504 ns, ``clk_mac`` 2.355 to 2.523 ns,
``clk_div2`` 2.702 to 2.868 ns and ``clk_div4`` 2.742 to 2.845 ns.

Fill with the whole clock networks
==================================

The fill reads a copy of the final DEF in which every net that feeds a
clock net through a buffer, delay cell, multiplexer data input or clock
gate is marked as a clock net (flow/m4/clock_nets.tcl). It found 1,291
clock nets of the tree builder and added six::

   net1799
   scan_clk
   scan_clock_core9213
   scan_clock_core9215
   scan_clock_core9217
   scan_clock_west9212

``scan_clock_west9212`` is the derivative's branch to the MAC clock
multiplexer, the net whose fill cost the block's scan hold 0.14 ns (run
fill-7), and the ``scan_clock_core`` nets are the delay cells ahead of the
core clock multiplexer. The fill then kept clear of 414 trunk and 883 leaf
nets, and every layer reached its density rule (Metal2 38.6%, Metal5
36.1%, TopMetal1 28.3%).

A first fill of this run read the unmarked DEF, because a second make in
the same build folder, started before the fill stage was added, redrew the
GDS beside it. The GDS was made again alone, and the fill log shows the
414 trunk nets. Two makes never share a build folder since.
