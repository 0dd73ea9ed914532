=======================================================
Run flow-1: the 2.0 base in one flow from the RTL
=======================================================

The 2.0 base carries the change of release 1.2 in the RTL (commit aa37807)
and is laid out again in one flow, from synthesis to the filled GDS, at the
outline and signal pins of release 1.2. This run built it four times in the
working build, from commit a049ba3 on with the flow changes of commit
da7fe3a, and found three faults of the new flow and one of the ECO's clock
repair. Each rebuild from placement to the final database took about two
minutes on 8 threads, and the GDS with its fill four.

Synthesis gave 44,631 cells with 5,924 registers. The floorplan takes the
die of 2058.72 by 1840.86 um from the footprint record of release 1.2, which
the cells and macros fill to 51.9% before placement, and places every signal
pin where that record has it.

Faults of the new flow
======================

Spare flops before the constraint check
   The spare clusters are now fixed on their grid ahead of global placement,
   so the placement step's check of the constraints sees the 75 spare flops,
   whose clocks are tied low::

      Warning: There are 75 unclocked register/latch pins.
        spare_00_sdfrbp_0/CLK

   The check now allows exactly those pins and stops on any other gap.

Scan ports by tree
   The stitching gave the chains to the scan ports from west to east by
   where they start, and then required the trees in the order of
   ``SCAN_CHAIN_TREES``. With the new placement the third ``clk_core`` chain
   started west of the ``clk_mac`` chain::

      chain trees from west to east are core core core mac div4 div2 core core,
      the constraints expect core core mac core div4 div2 core core

   Each tree's chains now go to that tree's ports in ``SCAN_CHAIN_TREES``,
   from west to east among themselves, so the constraints of each port hold
   whatever the placement.

The fill's delay on the late edge
   Release 1.1 kept every sink 0.12 ns inside its window without fill, and
   the fill then left the latest ``clk_core`` sink 0.035 ns inside (run
   fill-3). The ECO now keeps each clock's latest sink further inside by the
   delay that the fill added to that clock in fill-3 (``CLOCK_FILL_DELAY``:
   0.09 ns for ``clk_core``, 0.03 for ``clk_mac``, 0.08 for each divided
   clock), and the delay lines aim 0.05 to 0.08 ns earlier.

The ECO's clock repair
======================

With the late aims lowered, ``clk_div2`` no longer fitted between its aims
(2.62 to 2.80 ns), because the coefficient SRAM's clock pin arrives 0.21 ns
ahead of its registers. The repair first moved the line later to lift that
pin, and the latest sinks stayed 0.03 ns past the aim. The repair now pads
the early sinks of a clock whose spread is wider than its aims allow before
it changes the line, and pads again after the line change. A pad of one
``sg13g2_buf_1`` ahead of eight ``clk_core`` sinks that lay 0.003 ns under
the aim pushed them to 2.570 ns, so a pad that would make its sinks arrive
after the late aim, or after the clock's latest sink, is taken out again.
Of the line changes that bring the sinks equally close to the aims, the one
that moves the clock least is kept.

The slow-corner windows before and after the functional ECO pass of the
last build are listed below (build/flow/reports/eco_func.rpt).

.. table::

   ==========  ===============  ===============  ================
   Clock       before (ns)      after (ns)       aims (ns)
   ==========  ===============  ===============  ================
   clk_core    2.507 to 2.628   2.322 to 2.439   2.32 to 2.49
   clk_mac     2.241 to 2.546   2.372 to 2.546   2.32 to 2.55
   clk_div2    2.729 to 2.942   2.659 to 2.802   2.62 to 2.80
   clk_div4    2.818 to 2.941   2.630 to 2.753   2.62 to 2.80
   ==========  ===============  ===============  ================

The pass added 46 buffers, resized two line cells and routed 84 nets again,
and setup slack went from 0.363 to 0.413 ns and hold from 0.061 to 0.073 ns
on its own extraction. The shift and capture passes found nothing to
repair. Router and antenna checks of the final database found no violation.

Result
======

The final DEF has sha256 b669edef, and a clean clone of commit 963ca88
rebuilt the same file in run signoff-9, so the flow repeats exactly at 8
threads. The clock report of the working build at the slow corner::

   clock       sinks   min_ns   max_ns  mean_ns  skew_ns  slew_ns      target_ns result
   clk_core     4195    2.326    2.443    2.393    0.117    0.092        2.2-2.7   pass
   clk_mac       580    2.377    2.551    2.518    0.174    0.171        2.2-2.7   pass
   clk_div2      708    2.663    2.806    2.785    0.143    0.094        2.5-3.0   pass
   clk_div4      458    2.634    2.757    2.741    0.123    0.083        2.5-3.0   pass

   crossing              pairs  difference_ns  margin_ns result
   clk_core>clk_div2       533          0.437      0.063   pass

The latency difference between ``clk_core`` and ``clk_div2`` rose from
0.327 ns in release 1.2 to 0.437 ns, inside the limit of 0.5 ns, because
the late aims moved ``clk_core`` 0.19 ns earlier and ``clk_div2`` only 0.14.
The ECO can choose only among the line cells, and the one that moves
``clk_core`` least and still meets its late aim gave this. The margin of
0.063 ns is the smallest of the clock targets, and a clock gate added ahead
of ``clk_core`` sinks in release 2.0 would reduce it further.

Run fill-4 then found the fill adding 0.069 ns to the latest ``clk_mac``
sink of this layout, more than the 0.03 ns allowed for it, and commit
3716b2a aims ``clk_mac`` earlier and lets the ECO change several line cells
(run record fill-4). That layout, final DEF sha256 097ac877, has every sink
inside the ECO's aims and a latency difference of 0.392 ns, and is the one
that runs fill-5 and signoff-11 measure.

