============================================
Run eco-1: ECO stage and clock-window margin
============================================

The flow gained an ECO stage between detailed routing and the final
database (flow/eco.tcl, ``make eco``). It reads the routed database and
takes the parasitics of the maximum-RC slow corner and the minimum-RC fast
corner from OpenROAD's extraction of a DEF of it, scaled by 1.12 and 0.88,
which gives the sign-off command's files.
It then repairs the clock windows, slew and capacitance, setup and hold in
functional mode, routes the changed nets again and extracts once more for
its record. A second pass does the same for hold in scan shift. A pass that
finds nothing to repair writes its input database unchanged and says so.

The figures below come from ``make gds`` on commit 2f534e9, whose flow
rebuilt the block from synthesis. A first version, on commit 8ed17c7, read
the router's own extraction, which gave up to 0.04 ns less insertion delay
than sign-off's, and left clk_mac's latest sink 0.076 ns inside its window
when read with sign-off's parasitics. It was replaced before any sign-off
run was recorded on it.

Clock windows
=============

The specification's insertion windows are met, but two sinks lay close to
their edges. The ECO aims every sink at least 0.12 ns inside its window at
the slow corner with maximum RC: the project's margin of 0.1 ns, and
0.02 ns for the difference between the ECO's estimate of a new clock net and
its extraction. Read with the maximum-RC parasitics, the clocks were 0.08 to
0.1 ns later than the nominal extraction of signoff-3 showed, so clk_core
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
             sg13g2_buf_1
   ========  ==================================================  ===============

The hold repair that followed added 12 sg13g2_buf_1 cells, on endpoints
that the layout tool pads when they meet hold by less than its own
allowance for coupling. 30 nets were routed again, and no antenna
violation, router violation or overflow was left. The shift pass found
shift hold at 0.109 ns and nothing to repair.

The margins of each clock before and after, at the slow corner with maximum
RC, are listed below in ns. Before is the ECO's reading of the routed
database, after is the clock report on the final layout
(build/flow/reports/clock_slow.rpt).

.. table::

   ========  ===============  ===============  =============  =============
   Clock     Before           After            Margin before  Margin after
             (min to max)     (min to max)     (low, high)    (low, high)
   ========  ===============  ===============  =============  =============
   clk_core  2.501 to 2.664   2.423 to 2.585   0.301, 0.036   0.223, 0.115
   clk_mac   2.456 to 2.685   2.352 to 2.581   0.256, 0.015   0.152, 0.119
   clk_div2  2.612 to 2.861   2.661 to 2.782   0.112, 0.139   0.161, 0.218
   clk_div4  2.769 to 2.874   2.689 to 2.795   0.269, 0.126   0.189, 0.205
   ========  ===============  ===============  =============  =============

Skew fell from 0.248 to 0.120 ns on clk_div2 and is unchanged on the other
clocks. The widest latency difference between clk_core and a divided clock
is 0.327 ns (clk_core to clk_div2), as before. Four sinks of clk_core and
clk_mac lie between 0.1 and 0.12 ns inside their windows, within the
margin of 0.1 ns and short of the ECO's own aim.

Timing
======

The slack that the ECO reads before and after its functional pass is listed
below, in ns, worst over all path groups.

.. table::

   ========================  ======  =====
   Figure                    Before  After
   ========================  ======  =====
   setup, slow               0.330   0.439
   hold, fast                0.043   0.091
   slew, capacitance misses  0       0
   clock sinks under aim     3,993   4
   ========================  ======  =====

The worst setup path after the ECO is the recovery check of ``rst_mac_n``
at u_clkrst/u_link_mac_rst_sync, whose input budget counts from a clk_mac
register's clock arrival, so its slack follows the shape of the tree. The
ECO's figures before its changes lie within 16 ps of those of run signoff-3
on the same routed database (setup 0.314, hold 0.043 ns). Sign-off's
figures of the new layout are in the record of the whole run.
