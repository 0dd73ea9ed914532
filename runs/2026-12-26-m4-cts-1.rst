==============================================
Run m4-cts-1: clock trees of difrx_m4
==============================================

The first clock-tree runs of the derivative stopped twice in
flow/cts.tcl, at two steps that the block had never met::

   [ERROR RSZ-3017] insertBufferBeforeLoad: Failed to insert buffer before load
     for load pin 'u_clkrst\/u_div2_gate\/u_cell/CLK': u_clkrst\/u_div2_gate\/u_cell
     is under dont_touch

   [ERROR RSZ-3006] insertBufferBeforeLoads: Failed to insert buffer before loads
     for net _1293_: u_clkrst\/u_div2_gate\/u_cell is under dont_touch

On the smaller die the tree builder left the ``clk_div2`` gate on the net of
the ``clk_core`` root, where the block's tree had put it behind a leaf
buffer. The step that buffers a root with few sinks took the gate for a
register, and the ``clk_core`` delay line, which is inserted ahead of every
load of that net, could not take a load under ``dont_touch``. The script now
skips the root cells in the first step and lifts the gate's
``dont_touch`` for the insertion alone in the second, so that the gate
stays behind the ``clk_core`` line as the clocking plan has it. The block's
clock-tree stage gives the same DEF with the changed script, and its final
DEF stays 119b6c59, rebuilt from its stitched layout in a folder of its own.

The delay lines then reached their aims, as the clock-tree report shows
(build/m4/flow/reports/cts_latency.rpt).

.. table::

   ==========  =========  ==========  =======
   Clock       Tree (ns)  Line (ns)   Cells
   ==========  =========  ==========  =======
   clk_core    2.264      2.537       3
   clk_mac     1.543      2.555       3
   clk_div2    2.529      2.930       3
   clk_div4    2.541      2.897       2
   ==========  =========  ==========  =======

The trees are shorter than the block's, by about 0.2 ns on ``clk_core``, and
the lines make up the rest. Setup before repair was -0.457 ns on
``clk_core`` and -0.767 ns on ``clk_mac``, and the post-tree repair left
0.638 and 1.810 ns. The extracted insertion delays of the final layout are
in run m4-signoff-1.
