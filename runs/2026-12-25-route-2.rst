==========================================
Run route-2: latency aims and hold margin
==========================================

The delay lines were set again after route-1. Synthesis had been run again
on a changed playout unit in between, so these runs start from the new
netlist.

With aims of 2.63 ns and 2.72 ns and the divided clocks 0.20 to 0.30 ns
later, clk_core and clk_mac met their targets, but clk_div2 did not: its
earliest sink, the coefficient SRAM's clock pin, arrived at 2.421 ns and,
with a smaller offset, 2.427 ns. The tree serves that pin 0.22 ns ahead of
the resampler's registers. A delay line also stopped up to 0.08 ns short of
its aim, since the shortest cell ended the search.

A line now takes the cell that fits the gap within half the shortest
cell's delay, and the divided clocks aim 0.25 ns after clk_core. The clock
report then passed, as listed below (extracted routes, slow corner).

.. table::

   ========  ===============  ========  =====================================
   Clock     Insertion (ns)   Skew      Difference to clk_core, worst pair
   ========  ===============  ========  =====================================
   clk_core  2.423 to 2.563   0.140
   clk_mac   2.256 to 2.512   0.256
   clk_div2  2.533 to 2.781   0.248     0.340 ns
   clk_div4  2.743 to 2.845   0.101     0.386 ns
   ========  ===============  ========  =====================================

Setup was met at 0.685 ns (slow, clk_core), but hold at the fast corner
fell to 0.047 ns at the reorder buffer's write-data pins (u_rob/u_ram0
A_DIN[0] from u_rob/write_data[0][0]), with 16 SRAM pins under the 0.1 ns
that the SRAMs need. Hold is repaired on estimated wires, which read up to
0.05 ns more slack there than the extracted routes. With a hold margin of
0.15 ns every endpoint kept 0.101 ns or more at the fast corner, for 96
more hold cells (design area 2,065,841 um2).
