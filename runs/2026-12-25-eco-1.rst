============================================
Run eco-1: ECO stage and clock-window margin
============================================

The flow gained an ECO stage between detailed routing and the final
database (flow/eco.tcl, ``make eco``). It reads the routed database,
extracts it once and scales the capacitance by 1.12 and 0.88 for the
maximum-RC slow corner and the minimum-RC fast corner, as sign-off does.
It then repairs the clock windows, slew and capacitance, setup and hold in
functional mode, routes the changed nets again and extracts once more for
its record. A second pass does the same for hold in scan shift. A pass that
finds nothing to repair writes its input database unchanged and says so.

The run was made with ``make gds`` on commit 8ed17c7, from the routed
database of run signoff-3's flow, and repeated exactly in a clean clone of
the same commit (``make -k signoff``), whose ECO records are identical.

Clock windows
=============

The specification's insertion windows are met, but two sinks lay close to
their edges. The ECO aims every sink at least 0.12 ns inside its window at
the slow corner with maximum RC: the project's margin of 0.1 ns, and
0.02 ns for the difference between the ECO's estimate of a new clock net and
its extraction. Read with the maximum-RC parasitics, the clocks were 0.04 to
0.06 ns later than the nominal extraction of signoff-3 showed, so clk_core
and clk_mac were late as well as the coefficient SRAM's clock pin early.

Early sinks get a delay cell ahead of their pins, one leaf net at a time.
Where a clock's latest sink is late, every cell of its delay line is tried
at each other delay-cell and buffer size, and the one change that brings the
sinks closest to the aims is kept. The changes are listed below, from
build/flow/reports/eco_func.rpt.

.. table::

   ========  ==================================================  ===============
   Clock     Change                                              Cells
   ========  ==================================================  ===============
   clk_div2  sg13g2_buf_1 ahead of the coefficient SRAM's        1 added
             clock pin
   clk_core  delay-line cell from sg13g2_dlygate4sd2_1 to        1 resized
             sg13g2_dlygate4sd1_1
   clk_mac   delay-line cell from sg13g2_dlygate4sd1_1 to        1 resized
             sg13g2_buf_4
   ========  ==================================================  ===============

The hold repair that followed added 11 sg13g2_buf_1 cells, on endpoints
that the router's tool pads when they meet hold by less than its own
allowance for coupling. 27 nets were routed again, and no antenna
violation, router violation or overflow was left. The shift pass found
shift hold at 0.116 ns and nothing to repair.

The margins of each clock before and after, at the slow corner with maximum
RC, are listed below in ns. Before is the ECO's reading of the routed
database, after is the clock report on the final layout
(build/flow/reports/clock_slow.rpt).

.. table::

   ========  ===============  ===============  =============  =============
   Clock     Before           After            Margin before  Margin after
             (min to max)     (min to max)     (low, high)    (low, high)
   ========  ===============  ===============  =============  =============
   clk_core  2.465 to 2.638   2.386 to 2.559   0.265, 0.062   0.186, 0.141
   clk_mac   2.412 to 2.646   2.350 to 2.584   0.212, 0.054   0.150, 0.116
   clk_div2  2.581 to 2.830   2.631 to 2.751   0.081, 0.170   0.131, 0.249
   clk_div4  2.730 to 2.848   2.651 to 2.769   0.230, 0.152   0.151, 0.231
   ========  ===============  ===============  =============  =============

Skew fell from 0.249 to 0.120 ns on clk_div2 and is unchanged on the other
clocks. The widest latency difference between clk_core and a divided clock
is 0.328 ns (clk_core to clk_div2), against 0.327 ns before.

Timing
======

The slack that the ECO reads before and after its functional pass is listed
below, in ns, worst over all path groups.

.. table::

   ========================  ======  =====
   Figure                    Before  After
   ========================  ======  =====
   setup, slow               0.383   0.449
   hold, fast                0.040   0.087
   slew, capacitance misses  0       0
   clock sinks under aim     2,064   0
   ========================  ======  =====

The worst setup path after the ECO is the recovery check of ``rst_mac_n``
at u_clkrst/u_link_mac_rst_sync, whose input budget counts from a clk_mac
register's clock arrival, so its slack follows the shape of the tree. The
ECO's own extraction reads the capacitance of nets
over 10 fF within 2% of the sign-off command's, and of small nets up to 25%
higher, so its hold figures at the fast corner are slightly optimistic.
Sign-off figures are in the record of the whole run.
